# ----------------------------------------------------------------------------
# port_loads.tcl : cells and SS pin load behind each input
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
set output $::env(PORT_LOADS)

# ----------------------------------------------------------------------------
# Layout, parasitics and SS Liberty
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Loads of each input
# ----------------------------------------------------------------------------

set ports {}
foreach port [$block getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
        lappend ports [$port getName]
    }
}
if {[llength $ports] == 0} {
    error "port_loads: no input ports in $::env(DEF)"
}

set rows {}
foreach name [lsort -dictionary $ports] {
    set net [[$block findBTerm $name] getNet]
    set cells {}
    set load 0.0
    set terms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    foreach term $terms {
        if {![$term isInputSignal]} {
            continue
        }
        set master [[$term getMTerm] getMaster]
        set pin_name [[$term getMTerm] getName]
        set lib_pins [get_lib_pins -quiet */[$master getName]/$pin_name]
        if {[llength $lib_pins] != 1} {
            error "port_loads: $name meets [$master getName]/$pin_name, which has [llength $lib_pins] SS Liberty pins"
        }
        set load [expr {$load + [get_property [lindex $lib_pins 0] capacitance]}]
        lappend cells [$master getName]/$pin_name
    }

    # The block reads apb_penable and apb_paddr[1:0] nowhere, and the
    # extraction writes no net for a pin that meets no cell.
    set wire 0.0
    if {[llength $cells] == 0} {
        set cells {none}
    } elseif {$net ne "NULL"} {
        set wire [get_property [get_nets -of_objects [get_ports $name]] wire_capacitance]
        if {$wire <= 0.0} {
            error "port_loads: $name has no wire capacitance in $::env(SPEF)"
        }
    }
    lappend rows [list $name [lsort $cells] $load $wire]
}

# ----------------------------------------------------------------------------
# Table by port group
# ----------------------------------------------------------------------------

proc value_range {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$high - $low < 0.0005} {
        return [format %.3f $low]
    }
    format "%.3f to %.3f" $low $high
}

# Bits of a bus with the same cells go on one line, with the range of load.
set groups {}
foreach row $rows {
    lassign $row name cells load wire
    regsub {\[\d+\]$} $name {[*]} bus
    dict lappend groups [list $bus $cells] [list $load $wire]
}

set lines {}
dict for {key entries} $groups {
    lassign $key bus cells
    lappend lines [list "``$bus``" [llength $entries] [join $cells ", "] \
        [value_range [lmap entry $entries { lindex $entry 0 }]] \
        [value_range [lmap entry $entries { lindex $entry 1 }]]]
}

# Columns as wide as their longest entry, for a simple RST table
set headings {Port Bits "Cell and pin" "Pin fF" "Wire fF"}
set widths [lmap heading $headings { string length $heading }]
foreach line $lines {
    set widths [lmap width $widths field $line { expr {max($width, [string length $field])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc table_line {widths fields} {
    string trimright [join [lmap width $widths field $fields { format %-${width}s $field }] "  "]
}

set channel [open $output w]
puts $channel "Input loads of npml at SS, from $::env(DEF) and $::env(SPEF)"
puts $channel ""
puts $channel $rule
puts $channel [table_line $widths $headings]
puts $channel $rule
foreach line $lines {
    puts $channel [table_line $widths $line]
}
puts $channel $rule
puts $channel ""
puts $channel "Every input"
foreach row $rows {
    lassign $row name cells load wire
    puts $channel [format "  %-16s %7.4f %7.4f  %s" $name $load $wire [join $cells " "]]
}
close $channel
puts "port_loads: [llength $rows] inputs written to $output"

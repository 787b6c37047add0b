# ----------------------------------------------------------------------------
# power_modes.tcl : power of one operating mode at TT
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

set database $::env(POWER_DB)
set spef     $::env(POWER_SPEF)
set activity $::env(POWER_SAIF)
set scope    $::env(POWER_SCOPE)
set raw      $::env(POWER_RAW)

foreach input [list $database $spef $activity $::env(SDC_FILE)] {
    if {![file isfile $input] || [file size $input] == 0} {
        error "power_modes: no file $input"
    }
}
file mkdir $raw

# ----------------------------------------------------------------------------
# Libraries, database and parasitics
# ----------------------------------------------------------------------------

# The SRAMs have a typical view only. SS and FF take it as well, so that the
# constraints time every corner; their SRAM leakage is not reported.
define_corners TT SS FF
foreach lib [string map {_SS_ _TT_} $corner_libs(SS)] {
    read_liberty -corner TT $lib
}
foreach corner {SS FF} {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}

read_db $database
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Func mode, with the drivers and loads of the SDC and the budgets counted
# from the built tree
set ::NPML_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}

# The layout tool's timer gives every pin of an ungated clock net the
# clock's own rate, whatever activity is set, so a stopped clock would still
# count in full. The clocks are deleted once read, and every pin then takes
# the rate of the activity file; drivers, loads and slews stay.
delete_clock [all_clocks]
set time_unit [sta::unit_scale time]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Toggle counts and high times of the nets directly under the scope. Every
# pin of a net takes the net's figures, and an input port its own.
set channel [open $activity]
set path {}
set duration 0
set unit 1.0
set toggles {}
set lost {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\(TIMESCALE\s+([0-9]+)\s*(fs|ps|ns|us)\)} $line -> count scale]} {
        set unit [expr {$count * [dict get {fs 1e-3 ps 1.0 ns 1e3 us 1e6} $scale]}]
        continue
    }
    if {[regexp {^\(DURATION\s+([0-9]+)\)} $line -> duration]} {
        continue
    }
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend path [regsub -all {\\(.)} $name {\1}]
        continue
    }
    if {[regexp {^\(NET\M} $line]} {
        lappend path "(NET)"
        continue
    }
    if {$line eq ")"} {
        set path [lrange $path 0 end-1]
        continue
    }
    if {[join $path /] ne "$scope/(NET)" || ![regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)$} \
            $line -> name low high unknown count]} {
        continue
    }
    set name [regsub -all {\\(.)} $name {\1}]
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set net [get_nets -quiet $pattern]
    if {![llength $net]} {
        lappend lost $name
        continue
    }
    set window [expr {$low + $high + $unknown}]
    set density [expr {$count * $time_unit / ($duration * $unit * 1e-12)}]
    set duty [expr {$window > 0 ? double($high) / $window : 0.0}]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
        set_power_activity -pins $pins -density $density -duty $duty
    }
    set port [get_ports -quiet $pattern]
    if {[llength $port] && [get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
    }
    dict set toggles [get_full_name $net] [list $count [expr {$high * $unit}]]
}
close $channel
if {$duration == 0 || [dict size $toggles] == 0} {
    error "power_modes: no net activity under $scope in $activity"
}

# The netlist joins each scan output to its buffer by an assign, so the
# simulator's net of the port has no twin in the layout. Any other lost net
# stops the run.
set scan_nets [llength [lsearch -all -glob $lost {scan_out\[*\]}]]
set lost [lsearch -all -inline -not -glob $lost {scan_out\[*\]}]
if {[llength $lost]} {
    error "power_modes: [llength $lost] nets of $activity not in the layout, first [lrange $lost 0 4]"
}

# At least 95% of the pins must have an activity of their own, as the
# sign-off asks, clock pins included.
with_output_to_variable annotation { report_activity_annotation }
set counts {}
foreach {line origin count} [regexp -all -inline -line {^(\w+)\s+([0-9]+)$} $annotation] {
    dict set counts $origin $count
}
if {![dict exists $counts user] || ![dict exists $counts unannotated]} {
    error "power_modes: no activity annotation counts"
}
set pins 0
dict for {origin count} $counts {
    incr pins $count
}
set coverage [expr {100.0 * [dict get $counts user] / $pins}]
if {$coverage < 95} {
    error [format "power_modes: activity on %.1f%% of %d pins, under 95%%" $coverage $pins]
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

foreach corner {TT SS FF} {
    report_power -scene $corner -format json -digits 9 > $raw/groups_$corner.json
}
report_power -instances [get_cells *] -scene TT -format json -digits 9 > $raw/instances_TT.json

# ----------------------------------------------------------------------------
# Nets, pins and toggles
# ----------------------------------------------------------------------------

# One line a signal net: name, toggles, high time in ps, then its pins as
# INSTANCE/PIN or the port name, each with its direction.
set channel [open $raw/nets.tsv w]
set written 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set figures [expr {[dict exists $toggles $name] ? [dict get $toggles $name] : {- -}}]
    if {[dict exists $toggles $name]} {
        incr written
    }
    set terms {}
    foreach term [$net getITerms] {
        set inst [string map {\\ ""} [[$term getInst] getName]]
        lappend terms "$inst/[[$term getMTerm] getName]:[$term getIoType]"
    }
    foreach port [$net getBTerms] {
        lappend terms "[$port getName]:PORT_[$port getIoType]"
    }
    puts $channel [join [list [string map {\\ ""} $name] {*}$figures [join $terms " "]] \t]
}
close $channel
if {$written != [dict size $toggles]} {
    error "power_modes: [expr {[dict size $toggles] - $written}] nets with activity not found among the layout's nets"
}

# Instances with their masters and kinds
set channel [open $raw/instances.tsv w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    puts $channel [join [list [string map {\\ ""} [$inst getName]] [$master getName] [$master getType]] \t]
}
close $channel

set channel [open $raw/session.tsv w]
puts $channel "activity\t[file normalize $activity]"
puts $channel "scope\t$scope"
puts $channel "duration_ps\t[expr {$duration * $unit}]"
puts $channel "clock_ports\t$clock_ports"
puts $channel "nets\t[dict size $toggles]"
puts $channel "lost_scan_nets\t$scan_nets"
puts $channel "pins\t$pins"
dict for {origin count} $counts {
    puts $channel "pins_$origin\t$count"
}
puts $channel "coverage_pct\t$coverage"
puts $channel "database\t[file normalize $database]"
puts $channel "spef\t[file normalize $spef]"
puts $channel "libs_TT\t[string map {_SS_ _TT_} $corner_libs(SS)]"
puts $channel "libs_SS\t$corner_libs(SS)"
puts $channel "libs_FF\t$corner_libs(FF)"
puts $channel "macro_libs\t$macro_libs"
close $channel
puts [format "power_modes: %d nets, activity on %.1f%% of %d pins, raw figures in %s" \
    [dict size $toggles] $coverage $pins $raw]

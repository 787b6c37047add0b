# ----------------------------------------------------------------------------
# eco2_recover.tcl : power recovery by downsizing on the routed npml
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
set build          $::env(BUILD_DIR)
set input          [file normalize $::env(RECOVER_INPUT)]
set output         [file normalize $::env(RECOVER_OUTPUT)]
set reference      [file normalize $::env(RECOVER_REFERENCE)]
set activity_file  $::env(RECOVER_ACTIVITY)
set activity_scope $::env(RECOVER_SCOPE)
set reports        $build/reports/recover
set summary        $build/recover_summary.txt
set_thread_count $::env(THREADS)
file mkdir $reports
set started [clock seconds]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# With RECOVER_FIGURES set, the session only measures the reference layout
# and writes its figures there. Otherwise the reference figures come from
# this session when the input is the reference, or from such a file.
set measure_only [expr {[info exists ::env(RECOVER_FIGURES)] && $::env(RECOVER_FIGURES) ne ""}]
set same_layout  [expr {$reference eq $input}]

if {![file isfile $input]} {
    error "recover: no input database $input"
}
if {!$measure_only} {
    if {$activity_file ne "" && (![file isfile $activity_file] || [file size $activity_file] == 0)} {
        error "recover: no activity file $activity_file"
    }
    if {!$same_layout} {
        set reference_figures $::env(RECOVER_REFERENCE_FIGURES)
        if {![file isfile $reference_figures]} {
            error "recover: no figures of the reference layout in $reference_figures"
        }
    }
}

# ----------------------------------------------------------------------------
# Libraries, database and scenes
# ----------------------------------------------------------------------------

# Setup is judged at SS in func and shift, hold at FF in both, and power at
# TT in func, the corner of the sign-off's power figure.
set typical_libs [string map {_SS_ _TT_} $corner_libs(SS)]
foreach lib [lsort -unique [concat $corner_libs(SS) $corner_libs(FF) $typical_libs]] {
    read_liberty $lib
}
read_db $input

set scene_libs [dict create slow $corner_libs(SS) fast $corner_libs(FF) typical $typical_libs]
foreach {mode corners} {func {slow fast typical} shift {slow fast}} {
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $scene_libs $corner]
    }
}

source $rc_script
source $::env(LAYOUT_OPTIONS)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks and limits
# ----------------------------------------------------------------------------

#   check        scene       side
set checks {
    func_setup   func_slow   max
    shift_setup  shift_slow  max
    func_hold    func_fast   min
    shift_hold   shift_fast  min
}

# Vt mix of the specification, section 12, in percent of logic cells
set slvt_max 28
set rvt_min  35

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

namespace eval recover {}

proc recover::constrain {} {
    extract_parasitics {*}$::extract_options -ext_model_file $::rcx_rules
    set ::clock_tree_built 1
    foreach mode {func shift} {
        set_mode $mode
        set ::NPML_MODE $mode
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

proc recover::escaped {name} {
    string map {[ \\[ ] \\] * \\* ? \\?} $name
}

proc recover::plain {name} {
    string map {\\ ""} $name
}

proc recover::sta_pin {name} {
    set pin [get_pins -quiet [recover::escaped $name]]
    if {![llength $pin]} {
        set pin [get_ports -quiet [recover::escaped $name]]
    }
    return $pin
}

# Slack of every timed end of a scene, as {pin slack}
proc recover::end_slacks {scene side} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    if {[dict size $slacks] == 0} {
        error "recover: no timed end at $scene ($side)"
    }
    return $slacks
}

# {check {pin slack}} for every check
proc recover::all_end_slacks {} {
    set ends {}
    foreach {check scene side} $::checks {
        dict set ends $check [recover::end_slacks $scene $side]
    }
    return $ends
}

proc recover::worst_of {slacks} {
    tcl::mathfunc::min {*}[dict values $slacks]
}

proc recover::worst_slacks {ends} {
    set worst {}
    dict for {check slacks} $ends {
        dict set worst $check [recover::worst_of $slacks]
    }
    return $worst
}

# Ends that lost slack against a reference and stand under their aim,
# {check {pin slack}}. Losses under 0.01 ps are rounding.
proc recover::losses {ends aims reference} {
    set lost {}
    dict for {check slacks} $ends {
        set aim [dict get $aims $check]
        dict for {pin slack} $slacks {
            if {$slack >= $aim} {
                continue
            }
            set old [expr {[dict exists $reference $check $pin] ? [dict get $reference $check $pin] : 1e30}]
            if {$slack < $old - 0.01} {
                dict set lost $check $pin $slack
            }
        }
    }
    return $lost
}

proc recover::electrical_violators {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
    }
    set pins {}
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line] && [regexp {^\s*(\S+)} $line -> pin]} {
            lappend pins $pin
        }
    }
    lsort -unique $pins
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power by group in mW, {group {kind mW}}
proc recover::power_groups {scene} {
    with_output_to_variable text [list report_power -scene $scene -format json -digits 9]
    set groups {}
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![regexp [format {"%s": \{([^\}]*)\}} $group] $text -> body]} {
            error "recover: no $group power at $scene"
        }
        foreach kind {internal switching leakage total} {
            if {![regexp [format {"%s": ([-+0-9.e]+)} $kind] $body -> watts]} {
                error "recover: no $kind power of $group at $scene"
            }
            dict set groups $group $kind [expr {$watts * 1e3}]
        }
    }
    return $groups
}

# The SRAMs count at their typical view, the same before and after, so the
# figures compared are those of the standard cells.
proc recover::cell_power {groups kind} {
    expr {[dict get $groups Total $kind] - [dict get $groups Macro $kind]}
}

# Power of every instance in uW, {instance {internal switching leakage total}}
proc recover::instance_power {scene} {
    with_output_to_variable text [list report_power -instances [get_cells *] -scene $scene -format json -digits 9]
    set powers {}
    foreach {match name internal switching leakage total} [regexp -all -inline \
            {"name": "((?:[^"\\]|\\.)*)",\s*"internal": ([-+0-9.e]+),\s*"switching": ([-+0-9.e]+),\s*"leakage": ([-+0-9.e]+),\s*"total": ([-+0-9.e]+)} $text] {
        dict set powers [recover::plain $name] [list [expr {$internal * 1e6}] [expr {$switching * 1e6}] \
            [expr {$leakage * 1e6}] [expr {$total * 1e6}]]
    }
    if {[dict size $powers] == 0} {
        error "recover: no instance power at $scene"
    }
    return $powers
}

# Activity of the workload run, read as the hand-off IR view reads it: the
# toggle count and high time of each net directly under the scope, set on
# every pin of the net and on an input port, the clock ports but excepted.
# Nets of the run that the layout lacks are counted, because the 1.2 layout
# differs from the netlist of the run, and the pins must stay covered.
proc recover::read_activity {file scope} {
    set time_unit [sta::unit_scale time]
    set channel [open $file]
    set path {}
    set duration 0
    set unit 1.0
    set nets 0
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
                $line -> name low high unknown toggles]} {
            continue
        }
        set name [regsub -all {\\(.)} $name {\1}]
        set net [get_nets -quiet [recover::escaped $name]]
        if {![llength $net]} {
            lappend lost $name
            continue
        }
        set density [expr {$toggles * $time_unit / ($duration * $unit * 1e-12)}]
        set duty [expr {double($high) / ($low + $high + $unknown)}]
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins]} {
            set_power_activity -pins $pins -density $density -duty $duty
        }
        set port [get_ports -quiet [recover::escaped $name]]
        if {[llength $port] && [get_property $port direction] eq "input" && $name ni {clk pclk}} {
            set_power_activity -input_ports $port -density $density -duty $duty
        }
        incr nets
    }
    close $channel
    if {$duration == 0 || $nets == 0} {
        error "recover: no net activity under $scope in $file"
    }
    with_output_to_variable annotation { report_activity_annotation }
    if {![regexp -line {^user\s+([0-9]+)} $annotation -> annotated] ||
        ![regexp -line {^unannotated\s+([0-9]+)} $annotation -> unannotated]} {
        error "recover: no activity annotation counts"
    }
    set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
    if {$coverage < 95} {
        error [format "recover: activity on %.1f%% of the pins, under 95%%" $coverage]
    }
    return [list nets $nets lost [llength $lost] coverage $coverage duration_ns [expr {$duration * $unit / 1e3}]]
}

proc recover::activity {} {
    if {$::activity_file eq ""} {
        return {}
    }
    recover::read_activity $::activity_file $::activity_scope
}

proc recover::activity_text {activity} {
    if {![dict size $activity]} {
        return "none given, so the timer's default input activity (vectorless)"
    }
    format "%s, scope %s, %.1f us, %d nets, %d nets not in the layout, %.1f%% of pins annotated" \
        [file normalize $::activity_file] $::activity_scope [expr {[dict get $activity duration_ns] / 1e3}] \
        [dict get $activity nets] [dict get $activity lost] [dict get $activity coverage]
}

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

# Logic cells by Vt flavour, counted as the Vt check counts them
proc recover::vt_counts {} {
    set counts {R 0 L 0 SL 0}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
            [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

proc recover::vt_shares {counts} {
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set shares {}
    dict for {flavour count} $counts {
        dict set shares $flavour [expr {100.0 * $count / $cells}]
    }
    return $shares
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

recover::constrain
set ends_before       [recover::all_end_slacks]
set worst_before      [recover::worst_slacks $ends_before]
set electrical_before [recover::electrical_violators]
set vt_before         [recover::vt_counts]
dict for {check worst} $worst_before {
    puts [format "recover: %s worst %+.3f ps on %s" $check $worst [file tail $input]]
}

# ----------------------------------------------------------------------------
# Reference figures
# ----------------------------------------------------------------------------

if {$measure_only} {
    set channel [open $::env(RECOVER_FIGURES).new w]
    puts $channel [list database $input]
    dict for {check worst} $worst_before {
        puts $channel [list $check $worst]
    }
    puts $channel [list electrical [llength $electrical_before]]
    close $channel
    file rename -force $::env(RECOVER_FIGURES).new $::env(RECOVER_FIGURES)
    exit
}

if {$same_layout} {
    set worst_reference      $worst_before
    set electrical_reference [llength $electrical_before]
} else {
    set channel [open $reference_figures]
    set figures [concat {*}[split [string trim [read $channel]] \n]]
    close $channel
    if {![dict exists $figures database] || [dict get $figures database] ne $reference} {
        error "recover: $reference_figures holds the figures of another layout"
    }
    set worst_reference {}
    foreach {check scene side} $checks {
        dict set worst_reference $check [dict get $figures $check]
    }
    set electrical_reference [dict get $figures electrical]
}

# The changes aim this far above the reference worst slack of each check,
# because the new routes are not known when the changes are judged.
set setup_guard [expr {[info exists ::env(RECOVER_SETUP_GUARD)] ? $::env(RECOVER_SETUP_GUARD) : 5.0}]
set hold_guard  [expr {[info exists ::env(RECOVER_HOLD_GUARD)] ? $::env(RECOVER_HOLD_GUARD) : 3.0}]
set aims {}
set check_scenes {}
foreach {check scene side} $checks {
    dict set check_scenes $check [list $scene $side]
    dict set aims $check [expr {[dict get $worst_reference $check] + ($side eq "max" ? $setup_guard : $hold_guard)}]
}

# ----------------------------------------------------------------------------
# Power before
# ----------------------------------------------------------------------------

set activity       [recover::activity]
set power_before   [recover::power_groups func_typical]
set leakage_before [recover::power_groups func_slow]
set cells_before   [recover::instance_power func_typical]
puts "recover: activity [recover::activity_text $activity]"
puts [format "recover: cell power %.3f mW at TT, cell leakage %.4f mW at SS" \
    [recover::cell_power $power_before total] [recover::cell_power $leakage_before leakage]]

# ----------------------------------------------------------------------------
# Fill out
# ----------------------------------------------------------------------------

set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

proc recover::instance_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}
set places_before [recover::instance_places $block]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Cells that may change
# ----------------------------------------------------------------------------

# Clock tree cells, clock gates, registers, macros, ties, taps and fill keep
# their masters. So does every other cell on a clock net, since a lighter
# load there moves the clock arrival of the registers beside it.
set fixed {}
foreach pin [get_pins -of_objects [get_cells *]] {
    if {[sta::is_clock $pin]} {
        dict set fixed [get_full_name [get_cells -of_objects $pin]] clock
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach term [$net getITerms] {
            dict set fixed [recover::plain [[$term getInst] getName]] clock
        }
    }
}
foreach cell [all_registers -cells] {
    dict set fixed [get_full_name $cell] register
}

proc recover::unusable {name} {
    foreach pattern $::dont_use {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Masters of a function by Vt: {function {flavour {master {drive width}}}}.
# The drive is the size in the name (x1p5 is 1.5, x16f is 16).
proc recover::drive {size} {
    expr {double([string map {p . f ""} [regsub {^p} $size 0p]])}
}

set families {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[regexp {^(.+?)x([0-9]+f?|[0-9]*p[0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> function size flavour] &&
            ![recover::unusable $name] && [llength [get_lib_cells -quiet */$name]]} {
            dict set families $function $flavour $name [list [recover::drive $size] [$master getWidth]]
        }
    }
}

proc recover::terms {master} {
    set names {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            lappend names [$term getName]
        }
    }
    lsort $names
}

# The next weaker master of the same function and Vt that fits in the
# footprint, or none. Width alone would not do, since XOR2x2 is narrower
# than XOR2x1.
proc recover::smaller_master {master} {
    set name [$master getName]
    if {![regexp {^(.+?)x([0-9]+f?|[0-9]*p[0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> function size flavour] ||
        ![dict exists $::families $function $flavour $name]} {
        return ""
    }
    lassign [dict get $::families $function $flavour $name] drive width
    set best ""
    set best_drive 0
    dict for {other figures} [dict get $::families $function $flavour] {
        lassign $figures other_drive other_width
        if {$other_drive < $drive && $other_drive > $best_drive && $other_width <= $width &&
            [recover::terms [$::db findMaster $other]] eq [recover::terms $master]} {
            set best $other
            set best_drive $other_drive
        }
    }
    return $best
}

# The RVT master of the same function and size, or none
proc recover::rvt_master {master} {
    set name [$master getName]
    if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $name -> base]} {
        return ""
    }
    set other ${base}_ASAP7_75t_R
    set found [$::db findMaster $other]
    if {$found eq "NULL" || [recover::unusable $other] ||
        ![llength [get_lib_cells -quiet */$other]] || [recover::terms $found] ne [recover::terms $master]} {
        return ""
    }
    return $other
}

proc recover::changeable {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    expr {![dict exists $::fixed [recover::plain [$inst getName]]] && ![$master isBlock] && [$master getType] eq "CORE" &&
          ![$inst isDoNotTouch] && ![string match ICG* $name] && ![string match TIE* $name] &&
          ![string match DECAP* $name] && ![string match FILLER* $name] && ![string match TAPCELL* $name]}
}

# Cells on the shift paths under their aim stay, since the slack of a pin is
# the worst of all scenes and would let a path of func spend shift slack.
set shift_aim [dict get $aims shift_setup]
foreach path [find_timing_paths -path_delay max -scenes shift_slow -slack_max $shift_aim \
                  -group_path_count 100000 -endpoint_path_count 50] {
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell] && ![dict exists $fixed [get_full_name $cell]]} {
            dict set fixed [get_full_name $cell] shift
        }
    }
}

# A cell may slow down if every path through it and through the drivers of
# its inputs keeps the setup aim, and may lighten those drivers if their
# paths keep the hold aim.
set setup_aim [dict get $aims func_setup]
set hold_aim  [tcl::mathfunc::max [dict get $aims func_hold] [dict get $aims shift_hold]]
proc recover::spare {inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [recover::escaped [recover::plain [$net getName]]]] \
                         -filter "direction == output"] {
            if {[get_property $pin slack_max] < $::setup_aim || [get_property $pin slack_min] < $::hold_aim} {
                return 0
            }
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Changes and their undoing
# ----------------------------------------------------------------------------

# Changes hold the master that each cell had on input and the kind of
# change. The phase holds the master before the phase in hand, to which an
# undo returns. Both name cells as the timer does, without escapes.
set changes {}
set phase   {}

proc recover::cell {name} {
    get_cells [recover::escaped $name]
}

proc recover::change_cell {name master} {
    replace_cell [recover::cell $name] [lindex [get_lib_cells */$master] 0]
}

proc recover::undo_cell {name} {
    set master [dict get $::phase $name]
    recover::change_cell $name $master
    dict unset ::phase $name
    if {$master eq [dict get $::changes $name old]} {
        dict unset ::changes $name
    } else {
        dict set ::changes $name kind size
    }
}

# Candidates are chosen on the timing before the phase, then changed together.
proc recover::apply {candidates kind} {
    foreach {name master} $candidates {
        set old [get_property [recover::cell $name] ref_name]
        if {![dict exists $::changes $name]} {
            dict set ::changes $name [dict create old $old kind $kind]
        } elseif {$kind ne [dict get $::changes $name kind]} {
            dict set ::changes $name kind both
        }
        dict set ::phase $name $old
        recover::change_cell $name $master
    }
}

# Cells changed in this phase that slow an end: first those on its paths
# and on the nets of the paths, whose changed loads lighten the drivers,
# then those on the other input nets of the path cells, since the timer
# takes the worst slew of all inputs of a cell onto its output, and at last
# any in the end's fan-in cone.
proc recover::culprits {check pin bound} {
    lassign [dict get $::check_scenes $check] scene side
    set end [recover::sta_pin $pin]
    if {![llength $end]} {
        return {}
    }
    set paths [find_timing_paths -to $end -path_delay $side -scenes $scene -slack_max $bound \
                   -group_path_count 20 -endpoint_path_count 20]
    set path_cells {}
    set near {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set path_pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $path_pin]
            if {[llength $cell]} {
                dict set path_cells [get_full_name $cell] $cell
                lappend near $cell
            }
            set net [get_nets -quiet -of_objects $path_pin]
            if {[llength $net]} {
                lappend near {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]
            }
        }
    }
    set found [recover::in_phase $near]
    if {[llength $found]} {
        return $found
    }
    set side_cells {}
    dict for {name cell} $path_cells {
        foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            set net [get_nets -quiet -of_objects $input]
            if {[llength $net]} {
                lappend side_cells {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]
            }
        }
    }
    set found [recover::in_phase $side_cells]
    if {[llength $found]} {
        return $found
    }
    recover::in_phase [get_fanin -to $end -flat -only_cells]
}

proc recover::in_phase {cells} {
    set found {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $::phase $name]} {
            dict set found $name 1
        }
    }
    dict keys $found
}

# Undoes changes until no end loses slack under its aim and no limit of
# slew, capacitance or fanout breaks anew. Returns the count undone and the
# ends still lost, or -1 when the rounds ran out.
proc recover::settle {label} {
    set undone 0
    for {set round 1} {$round <= 20} {incr round} {
        set lost [recover::losses [recover::all_end_slacks] $::aims $::ends_reference]
        set suspects {}
        dict for {check pins} $lost {
            dict for {pin slack} $pins {
                foreach name [recover::culprits $check $pin [dict get $::aims $check]] {
                    dict set suspects $name 1
                }
            }
        }
        foreach pin_name [recover::electrical_violators] {
            if {$pin_name in $::electrical_before} {
                continue
            }
            set pin [recover::sta_pin $pin_name]
            if {![llength $pin]} {
                continue
            }
            foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] {
                set name [get_full_name $cell]
                if {[dict exists $::phase $name]} {
                    dict set suspects $name 1
                }
            }
        }
        set count 0
        dict for {check pins} $lost {
            incr count [dict size $pins]
        }
        puts "recover: $label round $round, $count ends lose slack under their aim, [dict size $suspects] changes undone"
        if {[dict size $suspects] == 0} {
            set shown 0
            dict for {check pins} $lost {
                dict for {pin slack} $pins {
                    if {[incr shown] <= 8} {
                        puts [format "recover:   %s %s %+.3f from %+.3f" $check $pin $slack [dict get $::ends_reference $check $pin]]
                    }
                }
            }
        }
        if {[dict size $suspects] == 0} {
            return [list $undone $count]
        }
        foreach name [dict keys $suspects] {
            recover::undo_cell $name
            incr undone
        }
    }
    return [list $undone -1]
}

# ----------------------------------------------------------------------------
# Downsizing
# ----------------------------------------------------------------------------

# Taking the fill out and opening the incremental route move some ends by a
# fraction of a ps, so the changes are judged against the slacks from here.
set ends_reference [recover::all_end_slacks]

# A downsized cell is rerouted, and new routes change the capacitance of
# the wires beside them. Cells within a margin of the paths of ends that
# stand near the reference worst slack therefore keep their size. The
# margin in um is taken on tiles of 5 um.
set instances {}
foreach inst [$block getInsts] {
    dict set instances [recover::plain [$inst getName]] $inst
}
set near_slack  20.0
set near_margin 5.0
set tile        [expr {5 * [$block getDbUnitsPerMicron]}]
set reach       [expr {round($near_margin * [$block getDbUnitsPerMicron])}]
set near_tiles  {}
foreach {check scene side} $checks {
    set bound [expr {[dict get $worst_reference $check] + $near_slack}]
    foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $bound \
                      -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {![llength $cell] || ![dict exists $instances [get_full_name $cell]]} {
                continue
            }
            set box [[dict get $instances [get_full_name $cell]] getBBox]
            for {set x [expr {([$box xMin] - $reach) / $tile}]} {$x <= ([$box xMax] + $reach) / $tile} {incr x} {
                for {set y [expr {([$box yMin] - $reach) / $tile}]} {$y <= ([$box yMax] + $reach) / $tile} {incr y} {
                    dict set near_tiles $x,$y 1
                }
            }
        }
    }
}

proc recover::near_box {left bottom right top} {
    for {set x [expr {$left / $::tile}]} {$x <= $right / $::tile} {incr x} {
        for {set y [expr {$bottom / $::tile}]} {$y <= $top / $::tile} {incr y} {
            if {[dict exists $::near_tiles $x,$y]} {
                return 1
            }
        }
    }
    return 0
}

# The cell itself, or the span of the pins of one of its nets, where the
# new route will lie
proc recover::near_paths {inst} {
    set box [$inst getBBox]
    if {[recover::near_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        return 1
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set span [$net getTermBBox]
        if {[recover::near_box [$span xMin] [$span yMin] [$span xMax] [$span yMax]]} {
            return 1
        }
    }
    return 0
}

set candidates {}
set near_kept 0
foreach inst [$block getInsts] {
    if {![recover::changeable $inst]} {
        continue
    }
    set smaller [recover::smaller_master [$inst getMaster]]
    if {$smaller ne "" && [recover::near_paths $inst]} {
        incr near_kept
        continue
    }
    if {$smaller ne "" && [recover::spare $inst]} {
        lappend candidates [recover::plain [$inst getName]] $smaller
    }
}
set sizing_tried [expr {[llength $candidates] / 2}]
puts "recover: $sizing_tried cells to downsize, [dict size $fixed] fixed, $near_kept near the paths of [dict size $near_tiles] tiles"
recover::apply $candidates size
lassign [recover::settle sizing] sizing_undone sizing_left
set power_sized [recover::power_groups func_typical]
set sizing_kept [dict size $phase]

# The downsizing stays only if it settled and saves power.
if {$sizing_left != 0 || [recover::cell_power $power_sized total] >= [recover::cell_power $power_before total]} {
    foreach name [dict keys $phase] {
        recover::undo_cell $name
    }
    set sizing_kept 0
    set power_sized [recover::power_groups func_typical]
}
puts [format "recover: %d cells downsized of %d tried, cell power %.3f mW" \
    $sizing_kept $sizing_tried [recover::cell_power $power_sized total]]

# ----------------------------------------------------------------------------
# Threshold voltage
# ----------------------------------------------------------------------------

# Swaps to RVT are judged by cell leakage at SS 100 C, where the idle and
# clock-stopped budgets are set, and stay only if that leakage falls.
set phase {}
set leakage_sized [recover::power_groups func_slow]
set candidates {}
foreach inst [$block getInsts] {
    if {![recover::changeable $inst]} {
        continue
    }
    set rvt [recover::rvt_master [$inst getMaster]]
    if {$rvt ne "" && [recover::spare $inst]} {
        lappend candidates [recover::plain [$inst getName]] $rvt
    }
}
set vt_tried [expr {[llength $candidates] / 2}]
recover::apply $candidates vt
set leakage_tried [recover::power_groups func_slow]
lassign [recover::settle vt] vt_undone vt_left
set leakage_swapped [recover::power_groups func_slow]
set vt_kept [dict size $phase]
if {$vt_left != 0 || [recover::cell_power $leakage_swapped leakage] >= [recover::cell_power $leakage_sized leakage]} {
    foreach name [dict keys $phase] {
        recover::undo_cell $name
    }
    set vt_kept 0
    set leakage_swapped $leakage_sized
}
puts [format "recover: %d swaps to RVT tried, %d kept, SS cell leakage %.4f mW, %.4f mW with all tried, %.4f mW as kept" \
    $vt_tried $vt_kept [recover::cell_power $leakage_sized leakage] [recover::cell_power $leakage_tried leakage] \
    [recover::cell_power $leakage_swapped leakage]]

# ----------------------------------------------------------------------------
# Placement and routes of changed cells
# ----------------------------------------------------------------------------

# A swap of Vt alone keeps the footprint and the pin shapes, so its wires stay.
proc recover::footprint {master_name} {
    set master [$::db findMaster $master_name]
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend shapes [list [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $shapes
}

# Legalizes the cells that changed since the places given, reroutes the nets
# of those that moved or have new pins and fills the rows again. Old fill
# returns where it neither overlaps nor abuts a cell changed in any round,
# so that the fill beside a new Vt or a narrower cell is chosen afresh.
proc recover::place_and_route {places} {
    set block $::block
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] &&
            [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set reshaped {}
    dict for {name place} [recover::instance_places $block] {
        if {![dict exists $places $name]} {
            error "recover: new instance $name"
        }
        set old [dict get $places $name]
        if {$old eq $place} {
            continue
        }
        dict set ::changed_cells $name 1
        if {[lrange $old 1 2] ne [lrange $place 1 2]} {
            dict set ::moved $name 1
            lappend reshaped $name
        } elseif {[recover::footprint [lindex $old 0]] ne [recover::footprint [lindex $place 0]]} {
            lappend reshaped $name
        }
    }
    foreach name $reshaped {
        dict set ::reshaped $name 1
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set ::touched [$net getName] 1
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
        }
    }

    set rows {}
    foreach name [dict keys $::changed_cells] {
        set box [[$block findInst $name] getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    foreach entry $::fill {
        lassign $entry name master_name x y orient
        set master [$::db findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        set covered 0
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                lassign $span low high
                if {$low <= $right && $high >= $x} {
                    set covered 1
                    break
                }
            }
        }
        if {!$covered} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr restored
        }
    }
    set ::restored $restored
    filler_placement $::filler_cells
    global_connect
    check_placement

    global_route -end_incremental

    lassign [split $::signal_layers -] bottom_layer
    detailed_route -output_drc $::reports/drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $::top_layer -droute_time_limit $::route_time_limit -verbose 1
    return [llength $reshaped]
}

set changed_cells {}
set moved         {}
set reshaped      {}
set touched       {}
set restored      0
recover::place_and_route $places_before

# ----------------------------------------------------------------------------
# Repair on the new routes
# ----------------------------------------------------------------------------

# The new routes change the capacitance of their neighbours as well, by a
# fifth on some nets, so every change is judged again on the extracted
# layout. Changes on the paths of ends that lost slack under their aim are
# undone, and their cells placed and routed again.
# Changed cells with new pins near the cells of a path, within a margin in
# um: their rerouted nets are the likely neighbours of the path's nets.
proc recover::neighbours {check pin bound margin} {
    lassign [dict get $::check_scenes $check] scene side
    set end [recover::sta_pin $pin]
    if {![llength $end]} {
        return {}
    }
    set reach [expr {round($margin * [$::block getDbUnitsPerMicron])}]
    set boxes {}
    foreach path [find_timing_paths -to $end -path_delay $side -scenes $scene -slack_max $bound \
                      -group_path_count 5 -endpoint_path_count 5] {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {[llength $cell] && [dict exists $::instances [get_full_name $cell]]} {
                set box [[dict get $::instances [get_full_name $cell]] getBBox]
                lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                                   [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
            }
        }
    }
    set found {}
    foreach name [dict keys $::reshaped] {
        set plain [recover::plain $name]
        if {![dict exists $::phase $plain]} {
            continue
        }
        set box [[$::block findInst $name] getBBox]
        foreach near $boxes {
            lassign $near left bottom right top
            if {[$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] >= $bottom && [$box yMin] <= $top} {
                dict set found $plain 1
                break
            }
        }
    }
    dict keys $found
}

set repair_rounds 0
set repair_undone 0
for {set round 1} {$round <= 4} {incr round} {
    recover::constrain
    set ends_routed [recover::all_end_slacks]
    set lost [recover::losses $ends_routed $aims $ends_before]
    set phase {}
    dict for {name change} $changes {
        dict set phase $name [dict get $change old]
    }
    set suspects {}
    dict for {check pins} $lost {
        dict for {pin slack} $pins {
            set names [recover::culprits $check $pin [dict get $aims $check]]
            if {![llength $names]} {
                set names [recover::neighbours $check $pin [dict get $aims $check] $near_margin]
            }
            foreach name $names {
                dict set suspects $name 1
            }
        }
    }
    set count 0
    dict for {check pins} $lost {
        incr count [dict size $pins]
    }
    set kinds {size 0 vt 0 both 0}
    foreach name [dict keys $suspects] {
        dict incr kinds [dict get $changes $name kind]
    }
    puts "recover: routed round $round, $count ends lose slack under their aim, [dict size $suspects] changes undone ($kinds)"
    dict for {check worst} [recover::worst_slacks $ends_routed] {
        puts [format "recover:   %s worst %+.3f ps, reference %+.3f ps" $check $worst [dict get $worst_reference $check]]
    }
    if {[dict size $suspects] == 0} {
        break
    }
    remove_fillers
    set places [recover::instance_places $block]
    foreach name [dict keys $phase] {
        if {![dict exists $suspects $name]} {
            dict unset phase $name
        }
    }
    global_route -start_incremental
    foreach name [dict keys $suspects] {
        recover::undo_cell $name
        incr repair_undone
    }
    recover::place_and_route $places
    incr repair_rounds
}

detailed_route {*}$route_check_options -output_drc $reports/drc_check.rpt
set channel [open $reports/drc_check.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/antenna.rpt]

set resized {}
dict for {name place} [recover::instance_places $block] {
    if {[dict exists $places_before $name] && [lindex [dict get $places_before $name] 0] ne [lindex $place 0]} {
        lappend resized $name
    }
}
set moved    [dict keys $moved]
set reshaped [dict keys $reshaped]

# Written before extraction, which drops the router's patches, and kept
# only if every check below passes.
write_db $output.new

# ----------------------------------------------------------------------------
# Timing and power after
# ----------------------------------------------------------------------------

recover::constrain
set ends_after       [recover::all_end_slacks]
set worst_after      [recover::worst_slacks $ends_after]
recover::activity
set power_after      [recover::power_groups func_typical]
set leakage_after    [recover::power_groups func_slow]
set cells_after      [recover::instance_power func_typical]
set electrical_after [recover::electrical_violators]
set vt_after         [recover::vt_counts]
set shares           [recover::vt_shares $vt_after]
set lost_after       [recover::losses $ends_after $aims $ends_before]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures {}
proc recover::judge {ok text} {
    puts "recover: [expr {$ok ? {pass} : {FAIL}}]: $text"
    if {!$ok} {
        lappend ::failures $text
    }
}

foreach {check scene side} $checks {
    set worst [dict get $worst_after $check]
    set floor [dict get $worst_reference $check]
    recover::judge [expr {$worst >= $floor}] [format "%s worst %+.3f ps at %s, reference %+.3f ps" $check $worst $scene $floor]
}
recover::judge [expr {[llength $electrical_after] <= $electrical_reference}] \
    "[llength $electrical_after] slew, capacitance or fanout violations, reference $electrical_reference"
recover::judge [expr {[string is integer -strict $violations] && $violations == 0}] "router violations: $violations"
recover::judge [expr {[string is integer -strict $antennas] && $antennas == 0}] "antenna violations: $antennas"
recover::judge [expr {[dict get $shares SL] <= $slvt_max}] [format "SLVT %.1f%% of cells, at most %d%%" [dict get $shares SL] $slvt_max]
recover::judge [expr {[dict get $shares R] >= $rvt_min}] [format "RVT %.1f%% of cells, at least %d%%" [dict get $shares R] $rvt_min]
recover::judge [expr {[recover::cell_power $power_after total] <= [recover::cell_power $power_before total]}] \
    [format "cell power %.4f mW after, %.4f mW before" [recover::cell_power $power_after total] [recover::cell_power $power_before total]]

file delete -force $output $output.rejected
if {[llength $failures] == 0} {
    file rename -force $output.new $output
} else {
    file rename -force $output.new $output.rejected
}

# ----------------------------------------------------------------------------
# Saving by instance
# ----------------------------------------------------------------------------

# The cells changed, the drivers of their inputs, whose loads fell, and all
# others, in uW at TT. The power report names instances without escapes.
set resized_cells {}
foreach name $resized {
    dict set resized_cells [recover::plain $name] 1
}
set drivers {}
foreach name $resized {
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$term isInputSignal]} {
            continue
        }
        foreach other [$net getITerms] {
            set driver [recover::plain [[$other getInst] getName]]
            if {[$other isOutputSignal] && ![dict exists $resized_cells $driver]} {
                dict set drivers $driver 1
            }
        }
    }
}
set saved {changed 0.0 drivers 0.0 others 0.0}
set instance_rows {}
dict for {name old} $cells_before {
    set new [expr {[dict exists $cells_after $name] ? [dict get $cells_after $name] : {0 0 0 0}}]
    set delta [expr {[lindex $old 3] - [lindex $new 3]}]
    if {[dict exists $resized_cells $name]} {
        set group changed
    } elseif {[dict exists $drivers $name]} {
        set group drivers
    } else {
        set group others
    }
    dict set saved $group [expr {[dict get $saved $group] + $delta}]
    if {$group ne "others"} {
        lappend instance_rows [list $name $group {*}$old {*}$new $delta]
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set kinds {size 0 vt 0 both 0}
dict for {name change} $changes {
    dict incr kinds [dict get $change kind]
}

set report [open $summary w]
puts $report "Power recovery of npml"
puts $report ""
puts $report [format "%-12s %s" input $input]
puts $report [format "%-12s %s" reference $reference]
puts $report [format "%-12s %s" activity [recover::activity_text $activity]]
puts $report [format "%-12s %s" verdict [expr {[llength $failures] ? "FAIL, $output not written, kept as $output.rejected" : "PASS, $output written"}]]
foreach text $failures {
    puts $report [format "%-12s %s" "" $text]
}
puts $report ""
puts $report "Worst slack (ps), reference and input before the stage, after it"
puts $report [format "%-12s %-11s %10s %10s %10s %10s" check scene reference input after aim]
foreach {check scene side} $checks {
    puts $report [format "%-12s %-11s %+10.3f %+10.3f %+10.3f %+10.3f" $check $scene [dict get $worst_reference $check] \
        [dict get $worst_before $check] [dict get $worst_after $check] [dict get $aims $check]]
}
set lost_count 0
dict for {check pins} $lost_after {
    incr lost_count [dict size $pins]
}
puts $report [format "%-34s %d" "ends that lost slack under the aim" $lost_count]
puts $report [format "%-34s %d reference, %d input, %d after" "slew, capacitance, fanout" \
    $electrical_reference [llength $electrical_before] [llength $electrical_after]]
puts $report ""
puts $report "Power at TT 25 C in func (mW)"
puts $report [format "%-22s %10s %10s %10s" group before after saved]
foreach group {Sequential Combinational Clock Macro Total} {
    set old [dict get $power_before $group total]
    set new [dict get $power_after $group total]
    puts $report [format "%-22s %10.4f %10.4f %10.4f" $group $old $new [expr {$old - $new}]]
}
foreach kind {internal switching leakage total} {
    set old [recover::cell_power $power_before $kind]
    set new [recover::cell_power $power_after $kind]
    puts $report [format "%-22s %10.4f %10.4f %10.4f" "cells, $kind" $old $new [expr {$old - $new}]]
}
puts $report ""
puts $report "Saving at TT by instance (uW)"
puts $report [format "%-22s %10.3f  %d cells" "cells changed" [dict get $saved changed] [llength $resized]]
puts $report [format "%-22s %10.3f  %d cells" "drivers of their inputs" [dict get $saved drivers] [dict size $drivers]]
puts $report [format "%-22s %10.3f" "all other instances" [dict get $saved others]]
puts $report ""
puts $report "Leakage at SS 100 C (mW)"
puts $report [format "%-22s %10s %10s %10s" group before after saved]
foreach group {Sequential Combinational Clock Macro Total} {
    set old [dict get $leakage_before $group leakage]
    set new [dict get $leakage_after $group leakage]
    puts $report [format "%-22s %10.5f %10.5f %10.5f" $group $old $new [expr {$old - $new}]]
}
puts $report [format "%-22s %10.5f mW from %d swaps tried" "RVT, as tried" \
    [expr {[recover::cell_power $leakage_sized leakage] - [recover::cell_power $leakage_tried leakage]}] $vt_tried]
puts $report [format "%-22s %10.5f mW from %d swaps kept" "RVT, as kept" \
    [expr {[recover::cell_power $leakage_sized leakage] - [recover::cell_power $leakage_swapped leakage]}] $vt_kept]
puts $report ""
puts $report "Changes"
foreach {label value} [list "downsizes tried" $sizing_tried "downsizes undone" $sizing_undone \
                           "RVT swaps tried" $vt_tried "RVT swaps undone" $vt_undone \
                           "kept near worst paths" $near_kept \
                           "undone after routing" "$repair_undone in $repair_rounds rounds" \
                           "cells resized" [llength $resized] "downsized only" [dict get $kinds size] \
                           "RVT only" [dict get $kinds vt] "downsized and RVT" [dict get $kinds both] \
                           "cells moved" [llength $moved] "cells with new pins" [llength $reshaped] \
                           "nets rerouted" [dict size $touched] \
                           "fill put back" $restored "router violations" $violations \
                           "antenna violations" $antennas "run time" "[expr {[clock seconds] - $started}] s"] {
    puts $report [format "%-22s %s" $label $value]
}
puts $report ""
puts $report "Logic cells by Vt"
puts $report [format "%-6s %8s %8s %8s" flavour before after share]
foreach {flavour label} {SL SLVT L LVT R RVT} {
    puts $report [format "%-6s %8d %8d %7.1f%%" $label [dict get $vt_before $flavour] [dict get $vt_after $flavour] \
        [dict get $shares $flavour]]
}
close $report

set report [open $reports/cells.rpt w]
set types {}
dict for {name change} $changes {
    set new [get_property [recover::cell $name] ref_name]
    puts $report [format "%-5s %-24s %-24s %s" [dict get $change kind] [dict get $change old] $new $name]
    dict incr types "[dict get $change old] -> $new"
}
close $report

set report [open $reports/types.rpt w]
foreach {type count} [lsort -stride 2 -index 1 -integer -decreasing $types] {
    puts $report [format "%6d  %s" $count $type]
}
close $report

set report [open $reports/instances.rpt w]
puts $report [format "%-8s %10s %10s %10s %10s %10s %10s %10s %10s %10s  %s" kind \
    internal switching leakage total internal switching leakage total saved instance]
foreach row [lsort -real -decreasing -index 10 $instance_rows] {
    lassign $row name kind old_internal old_switching old_leakage old_total internal switching leakage total delta
    puts $report [format "%-8s %10.4f %10.4f %10.5f %10.4f %10.4f %10.4f %10.5f %10.4f %10.4f  %s" $kind \
        $old_internal $old_switching $old_leakage $old_total $internal $switching $leakage $total $delta $name]
}
close $report

report_checks -path_delay max -scenes func_slow -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -scenes shift_slow -group_path_count 5 -digits 1 > $reports/shift_paths.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 10 -digits 1 > $reports/hold_paths.rpt

set channel [open $summary]
puts [read $channel]
close $channel

if {[llength $failures]} {
    exit 1
}

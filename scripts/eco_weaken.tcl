# ----------------------------------------------------------------------------
# eco_weaken.tcl : routed npml with timing misses, for the ECO test
# ----------------------------------------------------------------------------

set stage_input 9_route.odb
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clocks.tcl

set ::clock_tree_built 1
extract_parasitics {*}$extract_options -ext_model_file $rcx_rules
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set endpoints 3
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Vt swaps
# ----------------------------------------------------------------------------

# Cells of a path end that exist in another Vt flavour, as {instance target}
proc swappable {end flavour} {
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem old] && $old ne $flavour} {
            set target [$::db findMaster $stem$flavour]
            if {$target ne "NULL"} {
                dict set cells $inst $target
            }
        }
    }
    return $cells
}

# Driver of the clock pin of the register at a path end
proc clock_driver {end} {
    set inst [$::block findInst [get_full_name [get_cells -of_objects [get_property $end endpoint]]]]
    foreach term [$inst getITerms] {
        if {[$term isClocked]} {
            foreach other [[$term getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    return [$other getInst]
                }
            }
        }
    }
    return NULL
}

proc swap {inst target} {
    if {![dict exists $::swaps [$inst getName]]} {
        dict set ::swaps [$inst getName] [list [[$inst getMaster] getName] [$target getName]]
        $inst swapMaster $target
    }
}

# Cells on the worst setup paths at SS go to RVT, and those on the worst hold
# paths at FF to SLVT. The registers at the hold ends also get their clock
# driver in RVT, which moves the capture edge later, because a Vt swap of a
# plain scan link alone leaves it about 8 ps short of a miss. A Vt swap keeps
# the footprint and pins, so the wires stay as routed.
set swaps {}
foreach {scene path_delay flavour} {slow max R fast min SL} {
    foreach end [find_timing_paths -path_delay $path_delay -scenes $scene -path_group clk \
                     -group_path_count $endpoints -endpoint_path_count 1 -sort_by_slack] {
        puts [format "weaken: %s %s %+.1f ps to %s" $scene $path_delay [get_property $end slack] \
                  [get_full_name [get_property $end endpoint]]]
        dict for {inst target} [swappable $end $flavour] {
            swap $inst $target
        }
        if {$path_delay eq "min"} {
            set driver [clock_driver $end]
            if {$driver ne "NULL" && [regexp {^(.*_ASAP7_75t_)(L|SL)$} [[$driver getMaster] getName] -> stem]} {
                swap $driver [$db findMaster ${stem}R]
            }
        }
    }
}

dict for {name change} $swaps {
    puts [format "weaken: %-60s %s to %s" $name {*}$change]
}
puts "weaken: [dict size $swaps] cells swapped"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build/9_route_weak.odb

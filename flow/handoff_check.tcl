proc fail {message} {
    puts "handoff_check: ERROR $message"
    exit 1
}

set step $::env(CHECK_STEP)
set handoff $::env(HANDOFF_DIR)
set work $::env(CHECK_WORK)
set tool [expr {[info commands ord::get_db] ne "" ? "openroad" : "sta"}]
set corner $::env(CHECK_CORNER)
set late_model $handoff/transom_nuc_$corner.lib
set early_model $handoff/transom_nuc_${corner}_early.lib
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
array set rc_corner {ss_100C_1v60 max ff_n40C_1v95 min}
if {![info exists rc_corner($corner)]} {
    fail "no RC corner for $corner"
}
set parasitics $handoff/transom_nuc_$rc_corner($corner).spef

# PORT PATHS
# One path of each interface and clock
set inputs {
    s_raw_tdata[0] clk_pix
    s_coef_tdata[95] clk_pix
    s_prevbin_tuser clk_pix
    m_coef_tready clk_pix
    apb_pwdata[31] clk_apb
}
set outputs {
    m_pix_tdata[13] clk_pix
    m_coef_tkeep[0] clk_pix
    s_raw_tready clk_pix
    m_bin_tlast clk_pix
    apb_prdata[0] clk_apb
}
# A model and the block should agree to within this, in ns.
set tolerance 0.010

proc read_text {path} {
    if {![file exists $path]} {
        fail "no file $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Clock periods as the func constraints give them
set func_constraints [read_text $handoff/transom_nuc.func.sdc]
foreach clock {clk_pix clk_apb} {
    if {![regexp "create_clock -name $clock -period (\[0-9.\]+)" $func_constraints -> period($clock)]} {
        fail "no clock $clock in the func constraints"
    }
}

# Worst slack of the paths from or to a port, in ns
proc worst_slack {direction port delay} {
    set ends [find_timing_paths -$direction [get_ports $port] -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
        fail "no $delay path $direction $port"
    }
    return [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
}

# Each port is timed against its clock at the port with no outside delay,
# so that setup, hold and clock-to-output read straight off the slack.
proc constrain {} {
    global inputs outputs period
    create_clock -name clk_pix -period $period(clk_pix) [get_ports clk_pix]
    create_clock -name clk_apb -period $period(clk_apb) [get_ports clk_apb]
    set_propagated_clock [all_clocks]
    set_load 0.010 [all_outputs]
    foreach {port clock} $inputs {
        set_input_delay 0.0 -clock $clock [get_ports $port]
    }
    foreach {port clock} $outputs {
        set_output_delay 0.0 -clock $clock [get_ports $port]
    }
}

proc measure {out} {
    global inputs outputs period
    set rows {}
    foreach {port clock} $inputs {
        lappend rows [list $port setup [expr {$period($clock) - [worst_slack from $port max]}]]
        lappend rows [list $port hold [expr {-[worst_slack from $port min]}]]
    }
    foreach {port clock} $outputs {
        lappend rows [list $port "clock to output, max" [expr {$period($clock) - [worst_slack to $port max]}]]
        lappend rows [list $port "clock to output, min" [worst_slack to $port min]]
    }
    set channel [open $out w]
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
    return $rows
}

# BLOCK
# The block's own timing at the corner, from the hand-off netlist and the
# corner's parasitics, with the grade's derates and the func case analysis.
if {$step eq "block"} {
    read_liberty $cells
    foreach file [glob $::env(GRADE_DIR)/sky130_sram_*.lib] {
        read_liberty $file
    }
    read_verilog $handoff/transom_nuc.v
    link_design transom_nuc
    # The port loads go in before the parasitics, which are reduced with the
    # loads in force when they are read.
    constrain
    read_spef $parasitics
    log_begin $work/annotation.log
    report_parasitic_annotation
    log_end
    if {![regexp {Found (\d+) partially unannotated drivers} [read_text $work/annotation.log] -> partial] || $partial} {
        fail "the parasitics leave drivers partly unannotated on the netlist"
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    source $::env(GRADE_DIR)/grade.tcl
    foreach row [measure $work/block_$corner.txt] {
        puts [format "handoff_check: block %-18s %-22s %8.3f ns" {*}$row]
    }
}

# MODE CONSTRAINTS
# Each mode's constraints are read alone on the hand-off netlist and
# parasitics at the corner. They must load without a warning, since a name that
# matches nothing is only a warning to the timer.
if {$step in {func shift}} {
    read_liberty $cells
    foreach file [glob $::env(GRADE_DIR)/sky130_sram_*.lib] {
        read_liberty $file
    }
    read_verilog $handoff/transom_nuc.v
    link_design transom_nuc
    read_spef $parasitics
    log_begin $work/$step.sdc.log
    read_sdc $handoff/transom_nuc.$step.sdc
    log_end
    set warnings [regexp -all -inline -line {^Warning.*$} [read_text $work/$step.sdc.log]]
    if {[llength $warnings]} {
        fail "[llength $warnings] warnings reading the $step constraints, first [lindex $warnings 0]"
    }
    puts [format "handoff_check: mode %s at %s, worst setup slack %.3f ns, worst hold slack %.3f ns" \
        $step $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# MODEL
# The Liberty model, and in OpenROAD the abstract too, around a top that
# only instantiates the block. The top's ports come from the netlist.
if {$step eq "model"} {
    set declarations {}
    set connections {}
    set names {}
    set netlist [open $handoff/transom_nuc.v]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
            lappend declarations "  $direction $range $name;"
            lappend connections "    .$name\($name\)"
            lappend names $name
        } elseif {[regexp {^\s*(wire|sky130_)} $line]} {
            break
        }
    }
    close $netlist
    if {[llength $names] < 2} {
        fail "no ports in the header of $handoff/transom_nuc.v"
    }
    set wrapper $work/wrapper_${tool}_$corner.v
    set channel [open $wrapper w]
    puts $channel "module handoff_top ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  transom_nuc block (\n[join $connections ,\n]);"
    puts $channel "endmodule"
    close $channel

    if {$tool eq "openroad"} {
        read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
        read_lef $handoff/transom_nuc.lef
        set master [[ord::get_db] findMaster transom_nuc]
        if {$master eq "NULL"} {
            fail "no macro transom_nuc in $handoff/transom_nuc.lef"
        }
        set signal_pins 0
        set supply_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                incr supply_pins
            } else {
                incr signal_pins
            }
        }
        puts [format "handoff_check: abstract %.3f x %.3f um, %d signal pins, %d supply pins" \
            [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $signal_pins $supply_pins]
    }
    read_liberty -max $late_model
    read_liberty -min $early_model
    read_verilog $wrapper
    link_design handoff_top
    set cell [lindex [get_lib_cells */transom_nuc] 0]
    if {![llength $cell]} {
        fail "no cell transom_nuc in $late_model"
    }
    puts "handoff_check: model at $corner read in $tool, [llength [get_lib_pins -of_objects $cell]] pins"
    constrain
    foreach row [measure $work/model_${tool}_$corner.txt] {
        puts [format "handoff_check: model %-18s %-22s %8.3f ns" {*}$row]
    }
}

# COMPARISON
if {$step eq "compare"} {
    foreach name {block model_sta model_openroad} {
        set table($name) [split [string trim [read_text $work/${name}_$corner.txt]] \n]
    }
    if {[llength $table(block)] != [llength $table(model_sta)] || [llength $table(block)] != [llength $table(model_openroad)]} {
        fail "the tables differ in length"
    }
    set worst 0.0
    puts [format "%-18s %-22s %8s %8s %8s %8s" port arc block sta openroad difference]
    foreach block_row $table(block) sta_row $table(model_sta) openroad_row $table(model_openroad) {
        lassign [split $block_row \t] port arc block
        lassign [split $sta_row \t] - - sta
        lassign [split $openroad_row \t] - - openroad
        set difference [expr {$sta - $block}]
        set worst [expr {max($worst, abs($difference), abs($openroad - $block))}]
        puts [format "%-18s %-22s %8.3f %8.3f %8.3f %+8.3f" $port $arc $block $sta $openroad $difference]
    }
    puts [format "handoff_check: largest difference at %s %.3f ns, tolerance %.3f ns" $corner $worst $tolerance]
    if {$worst > $tolerance} {
        fail "the model differs from the block by more than $tolerance ns"
    }
}

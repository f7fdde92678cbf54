set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set side $::env(MODEL_CHECK_SIDE)
set corner $::env(MODEL_CHECK_CORNER)
set report $::env(MODEL_CHECK_REPORT)
set ports $::env(MODEL_CHECK_PORTS)

set cell_views {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $cell_views $corner]} { error "unknown corner $corner" }
if {$side ni {flat model}} { error "unknown side $side" }

proc input_file {name} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "missing $name file [expr {[info exists ::env($name)] ? $::env($name) : {}}]"
    }
    return $::env($name)
}
set constraints [input_file MODEL_CHECK_SDC]

# FLAT LAYOUT
if {$side eq "flat"} {
    set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
    foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_views $corner].lib }
    set layout [input_file MODEL_CHECK_DEF]
    set parasitics [input_file MODEL_CHECK_SPEF]
    read_def $layout

    # The parasitics come ahead of the constraints, because the constraints pick the register
    # nearest the mean clock arrival as the reference of every port delay.
    read_spef $parasitics
    set source "layout [file tail $layout], parasitics [file tail $parasitics]"

    # Parasitics of another layout leave drivers bare. Only a driver without a load may be.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [split [sta::redirect_string_end] \n]
    set bare {}
    set counts 0
    foreach line $annotation {
        set line [string trim $line]
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            incr counts
            if {$kind eq "partially unannotated" && $count} { lappend bare "$count partially annotated drivers" }
        } elseif {$line ne ""} {
            set pin [get_pins -quiet $line]
            set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
            if {$pin eq "" || $net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                lappend bare $line
            }
        }
    }
    if {$counts != 2} { error "cannot read the parasitic annotation report" }
    if {[llength $bare]} { error "[llength $bare] pins without parasitics, first [lindex $bare 0]: $parasitics is not of $layout" }
}

# MODEL IN A WRAPPER
# Every port of the cell is wired to a top port of the same name. The abstract is read only
# because the database needs a master for the instance.
if {$side eq "model"} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef [input_file MODEL_CHECK_ABSTRACT]
    set model [input_file MODEL_CHECK_LIBERTY]
    read_liberty $model
    set cell [lindex [get_lib_cells -quiet */beq] 0]
    if {$cell eq ""} { error "no cell beq in $model" }

    set names {}
    set declarations {}
    set connections {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set direction [sta::liberty_port_direction $port]
        if {$direction ni {input output}} continue
        set range [expr {[$port is_bus] ? [string range [$port bus_name] [string first \[ [$port bus_name]] end] : ""}]
        lappend names [$port name]
        lappend declarations "    $direction $range [$port name];"
        lappend connections "        .[$port name]([$port name])"
    }
    $iterator finish

    set wrapper $::env(MODEL_CHECK_WRAPPER)
    set channel [open $wrapper w]
    puts $channel "module beq_model ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "    beq u_beq (\n[join $connections ",\n"]\n    );"
    puts $channel "endmodule"
    close $channel

    read_verilog $wrapper
    link_design beq_model
    set source "model [file tail $model]"
}

# CONSTRAINTS
# Both sides time as sign-off does, with on-chip variation and the recovery, removal and
# clock-gating checks.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# PORT REPORTS
# One section a port and check, in the full path format. A port that case analysis holds
# constant has no paths and is listed as such.
# The two clock periods have no common multiple, which the timer notes in every report. The
# paths of the chosen ports stay within one clock.
suppress_message STA 1010
set channel [open $report w]
puts $channel "SESSION $side $corner $source, constraints [file tail $constraints]"
foreach name $ports {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        puts $channel "MISSING $name"
        continue
    }
    set value [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
    if {$value in {0 1}} {
        puts $channel "CONSTANT $name $value"
        continue
    }
    set direction [get_property $port direction]
    set point [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
        puts $channel "PORT $name $direction $check"
        sta::redirect_string_begin
        report_checks $point $port -path_delay $delay -format full -digits 4
        puts $channel [string trim [sta::redirect_string_end]]
    }
}
puts $channel "END"
close $channel

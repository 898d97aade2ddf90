# ----------------------------------------------------------------------------
# slack.tcl: setup and hold slack at a pin in one scene
# ----------------------------------------------------------------------------

# report_slack prints "(clk ^) r HOLD:SETUP f HOLD:SETUP"; the worst edge
# of each is taken.
proc scene_slacks {pin scene} {
    sta::redirect_string_begin
    report_slack -scene $scene -digits 2 $pin
    set text [sta::redirect_string_end]
    set setup {}
    set hold  {}
    foreach {- early late} [regexp -all -inline {[rf] (-?[0-9.]+|INF):(-?[0-9.]+|INF)} $text] {
        lappend hold $early
        lappend setup $late
    }
    if {![llength $setup]} {
        error "metal: no slack at [get_full_name $pin] in $scene"
    }
    return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

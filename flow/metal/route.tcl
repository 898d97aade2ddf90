# ----------------------------------------------------------------------------
# route.tcl: metal-only change on a routed level, route session
# ----------------------------------------------------------------------------

# A scratch session on the changed layout (patched.def of change.tcl). The
# router moves the wires of untouched nets to make way for new ones, fixed
# or not, so every routed net but the touched ones becomes a special net
# whose shapes stand as special wires, which the router only avoids. It
# then lays the touched nets, and splice.py takes their wires, and only
# theirs, into the changed layout.

source $::env(FLOW_DIR)/common.tcl
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(CHANGE_DIR)/patched.def

set block [ord::get_db_block]
set channel [open $::env(CHANGE_DIR)/touched.txt]
set touched [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set touched $name 1
}
close $channel

# ============================================================================
# Hold every other net
# ============================================================================

set held 0
set boxes 0
set shape [odb::new_dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::new_dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $swire $via \
                [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal: $held nets held as $boxes special shapes, [dict size $touched] to route"

# ============================================================================
# Route the touched nets
# ============================================================================

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
apply_tool_settings
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer $top \
    -output_drc $stage_dir/drc.rpt \
    -verbose 1

set unrouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ([llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL")} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "metal: touched nets left unrouted: $unrouted"
}
write_def $stage_dir/rerouted.def

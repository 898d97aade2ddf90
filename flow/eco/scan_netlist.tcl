# ----------------------------------------------------------------------------
# scan_netlist.tcl: patched netlist with the release's scan chains
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_libraries
read_verilog $::env(PATCHED_NETLIST)
link_design $design

set block  [ord::get_db_block]
set db     [ord::get_db]
set fresh  0

# Synthesis gives plain flops, and the flow swaps and stitches them after
# placement. Each flop here becomes the scan flop of the same name in the
# layout, and every scan input, enable and output is joined as the layout
# joins it, so that the two netlists differ only where the RTL does.
set channel [open $::env(SCAN_TABLE)]
set rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel

proc source_net {kind name pin} {
    if {$kind eq "port"} {
        return [[$::block findBTerm $name] getNet]
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "$name is not in the patched netlist"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block scan_net_[incr ::fresh]]
        $iterm connect $net
    }
    return $net
}

# Scan flops in place of the plain ones
set swapped [dict create]
foreach row $rows {
    lassign [split $row \t] kind name pin master
    if {$kind ne "register" || [dict exists $swapped $name]} {
        continue
    }
    dict set swapped $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "register $name of the layout is not in the patched netlist"
    }
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
}

# Scan inputs and enables of flops and tiles, then the scan outputs. An
# output port takes over every pin of its source's net, and the pins that
# the port's net held keep a net of their own.
foreach row $rows {
    lassign [split $row \t] kind name pin master source_kind source_name source_pin
    set net [source_net $source_kind $source_name $source_pin]
    if {$kind eq "port"} {
        set port_net [[$block findBTerm $name] getNet]
        set rest [odb::dbNet_create $block scan_net_[incr fresh]]
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $rest
        }
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $port_net
        }
        continue
    }
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

puts "scan netlist: [dict size $swapped] scan flops, [llength $rows] scan connections"
write_verilog $::env(ECO_NETLIST)

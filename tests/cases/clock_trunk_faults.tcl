# Clock trunk faults

source $env(FLOW_ROOT)/flow/common.tcl
source $env(FLOW_ROOT)/flow/route_common.tcl
open_stage 3_4_repair
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock met3-$env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
source $env(FLOW_ROOT)/flow/clock_trunk.tcl

switch $env(TRUNK_FAULT) {
    open_clock_pin {
        # Leave the clock pin of one flop unconnected
        foreach iterm [[[ord::get_db_block] findNet core_clk] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                    && ![string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
                $iterm disconnect
                puts "fault: [$iterm getName] left unconnected"
                break
            }
        }
    }
    no_delay_cells {
        set ::pad_limit 0
        puts "fault: the balancing may use no pad cells"
    }
    default {
        error "fault: unknown TRUNK_FAULT $env(TRUNK_FAULT)"
    }
}

build_clock_trunks
puts "fault: build_clock_trunks passed"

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
    no_balancing {
        set ::pad_limit 0
        set ::leaf_sizes {sky130_fd_sc_hd__clkbuf_16 0.0}
        set ::tap_sizes {sky130_fd_sc_hd__clkbuf_16 0.0}
        set ::tap_pad_limit 0
        puts "fault: the balancing may neither add buffers nor resize taps and leaf drivers"
    }
    delay_cells {
        set ::pad_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 0.5}
        set ::tap_pad_cell sky130_fd_sc_hd__clkdlybuf4s50_1
        puts "fault: the balancing may add only delay cells"
    }
    default {
        error "fault: unknown TRUNK_FAULT $env(TRUNK_FAULT)"
    }
}

build_clock_trunks
puts "fault: build_clock_trunks passed"

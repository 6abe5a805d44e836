# RESET PIN DELAYS
# In shift the reset pins are timed against their domain's clock, and the synchronizer
# flops near a pin see it after a buffer or two, up to 1.0 ns before their late clock
# (run G). The resizer's hold repair does not lengthen these removal and crossing paths,
# so each flop pin that a reset port reaches through plain buffers (the port buffer and
# repeaters, not the reset trees) gets two delay cells. So does the pin's input of each
# synchronizer's test-mode bypass mux, whose output resets the domain in shift: without
# it, run M's link 0 pointer synchronizer missed removal by 0.209 ns at the slow corner.
set block [ord::get_db_block]
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set delayed 0
foreach port {core_rst_n link0_rst_n link1_rst_n link2_rst_n link3_rst_n ahb_hresetn} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set loads {}
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__buf_[0-9]+$} $master] && ![string match reset_tree_* [$inst getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[string match sky130_fd_sc_hd__*df* $master] && [[$pin getMTerm] getName] in {RESET_B SET_B D}} {
                lappend loads "[$inst getName]/[[$pin getMTerm] getName]"
            } elseif {[regexp {__mux2i?_[0-9]+$} $master] && [[$pin getMTerm] getName] in {A0 A1}} {
                lappend loads "[$inst getName]/[[$pin getMTerm] getName]"
            }
        }
        if {![llength $loads]} continue
        set box [[[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getInst] getBBox]
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        set delay_net [$net getName]
        foreach stage {1 2} {
            insert_buffer -buffer_cell $delay_cell -net [get_nets $delay_net] -load_pins [get_pins $loads] \
                -location $location -buffer_name ${port}_delay -net_name ${port}_delayed
            set delay_net [[[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getNet] getName]
        }
        incr delayed [llength $loads]
    }
}
puts "Reset pin delays: $delayed pins behind two $delay_cell each"

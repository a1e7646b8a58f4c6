# Egress retiming registers of the top clocked 1 ns late
# Expected: flat_timing: +worst (from|to) +u_egress

set pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match u_egress.* [get_full_name $pin]]} {
        lappend pins $pin
    }
}
set_clock_latency 1000 $pins

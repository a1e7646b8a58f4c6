# Partition copy u_pair5 with its registers clocked 1 ns late
# Expected: flat_skew: +(earliest|latest) +u_pair5/

set pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match u_pair5/* [get_full_name $pin]]} {
        lappend pins $pin
    }
}
set_clock_latency 1000 $pins

include = "signoff/sorgue_ibuf_b0.limits.toml"
design = "designs/sorgue_ibuf.json"
patience = 4

# Revision B0: the layout is the top after the B0 ECO (eco/sorgue_ibuf_b0.tcl) on A0's routed top, with the
# partition's B0 views. The supplies are fed at the bumps, as in A0.
[files]
synth = "build/synth/sorgue_ibuf/sorgue_ibuf.v"
def = "build/sorgue_ibuf_b0/final.def"
gds = "build/sorgue_ibuf_b0/final.gds"

# The ECO may resize and add cells. It keeps every cell of A0 where it stands, the partitions included, the
# pins, the outline, the clock tree and the logic. M8 and M9 carry the supply grid alone, so they are frozen
# whole. The grid below shares its layers with the signal wires and is judged by the grid and lvs checks.
[frozen]
start = "build/sorgue_ibuf/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "B0 is an ECO on A0's routed top, which ships as it is"

[[mode]]
name = "func"
sdc = ["eco/sorgue_ibuf_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/sorgue_ibuf_b0_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "ibuf_pair"
lef = "build/sorgue_ibuf_b0/ibuf_pair.lef"
gds = "build/ibuf_pair_b0/final.gds"
# One view at each corner serves both modes, since it is written with the test pins free
lib = { slow = "build/ibuf_pair_b0/abstract/ibuf_pair_slow.lib", typical = "build/ibuf_pair_b0/abstract/ibuf_pair_typical.lib", fast = "build/ibuf_pair_b0/abstract/ibuf_pair_fast.lib" }
report = "build/so-pair-b0/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "no writable register field lies above bit 9, so write data bits 31:10 and the strobes of bytes 2 and 3 select nothing; the ports stay for the 32-bit AXI4-Lite bus"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are word aligned and address bits 1:0 are ignored, as doc/interface.rst states"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in*"]
reason = "scan chains shift only in scan mode; in the functional mode scan_en holds every chain still, so the constraints leave the setup of the scan inputs untimed there and they read as asynchronous"

[[allow]]
what = "constant_output"
names = ["axil_rresp"]
reason = "every read is answered with OKAY; the port is kept for AXI4-Lite compliance"

[[mutants.keep]]
module = "ibuf_pair"
reason = "the hardened partition is mutated at its own level (signoff/ibuf_pair.toml); at the top it stands as a block"

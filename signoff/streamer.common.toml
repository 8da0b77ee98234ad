# Coupling streamer top level: macros and checks of the base and the ECO at both speed grades

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "slice"
lef = "build/flow/slice/slice.lef"
gds = "build/flow/slice/6_final.gds"
lib = { slow = "build/flow/slice/slice_ss.lib", typical = "build/flow/slice/slice_tt.lib", fast = "build/flow/slice/slice_ff.lib" }
# The slice's own sign-off run of the same grade
report = "build/signoff/$slice_run/report.json"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata"]
reason = "the AHB-Lite port keeps its full 32-bit write bus and both HTRANS bits, as the interface table fixes them; the registers hold fields in bits [2:0] only, and NONSEQ and SEQ are served alike"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

# Crossings between core_clk, fabric_clk and the asynchronous core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n is asynchronous; both edges are synchronised to core_clk by two flops, and the fabric domain learns of a core reset from a core register through a two-flop synchroniser of its own clock"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "func holds scan_en at 0, so no scan flop captures scan_in, and the constraints declare its setup paths false there; scripts/scan_port_proof.tcl proves on both routed levels, read flat, that each bit reaches only scan inputs whose scan enable is held at 0. In shift the scan inputs are timed at the shift clock."

[[crossing]]
scheme = "qualified"
from = ["u_control.flip_count_held", "u_control.load_count_held"]
to = ["u_ahb.count_data"]
reason = "counter snapshot held stable by the core while the synchronised acknowledge of the four-phase handshake enables its capture"

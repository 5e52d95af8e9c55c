include = "signoff/kf_block.limits.toml"
design = "design.json"
patience = 4

# The build folders can be named on the command line (-D block_build=...) to judge a trial copy.
[vars]
block_build = "build/kf_block"
tile_views = "build/kf_tile/views"
tile_lef = "build/kf_tile/views/kf_tile.lef"
tile_report = "build/signoff/kf_tile/report.json"

[files]
synth = "$block_build/1_synth.v"
odb = "$block_build/8_eco.odb"
gds = "$block_build/8_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/kf_block_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kf_block_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# The hardened tile, by its routed views. Its RTL stays in design.json. The levels check takes
# the tile's own sign-off run from the report named here.
[[macro]]
name = "kf_tile"
lef = "$tile_lef"
gds = "$tile_views/kf_tile.gds"
lib = { slow = "$tile_views/kf_tile_SS.lib", typical = "$tile_views/kf_tile_TT.lib", fast = "$tile_views/kf_tile_FF.lib" }
report = "$tile_report"

# Static drop over the sustained part of the workload only, so the fill and drain of the
# pipeline do not dilute the activity.
[power]
mode = "func"
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# The request crosses into clk_core through kf_sync in kf_regs, the acknowledge back into
# clk_apb through kf_sync in the bridge. The request word and the response are held while
# their handshake crosses.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_regs.acknowledge"]
reason = "four-phase request and acknowledge between clk_apb and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_word*", "u_bridge.request_write", "u_bridge.request_data*", "u_regs.response_data*", "u_regs.response_error"]
reason = "loaded with the request or the acknowledge and held by the sender while it is high, and taken only after the synchronized handshake; held so only within the interface's limit on APB resets (when rst_apb_n cuts an access, clk_core at least twice as fast as clk_apb)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset is asynchronous at its pin and reaches only its own kf_sync"


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's flops stitched into the nine chains by the flow after placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses bytes and every register is a 32-bit word, so the two low address bits select nothing"

# The scan_enable run drives scan_en, which the main build keeps constant because a driven test
# enable slows the other runs by up to a third.
[[extra_bench]]
top = "kf_block_tb"
files = ["rtl/models/fakeregfile_128x64.sv", "rtl/models/fakeram7_128x64.sv", "rtl/models/fakeregfile_64x64.sv", "tb/kf_block_tb.sv"]
defines = ["DRIVE_SCAN_EN"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_enable"]

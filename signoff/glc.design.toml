# scan flops are swapped in after floorplanning and stitched into 17 chains
# after placement and again after the clock tree
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains exist only in the layout; the RTL ties scan_out low and leaves scan_in unread"

[[mode]]
name = "func"
sdc = ["constraints/glc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glc.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sram/fakeram7_64x28.sv"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through glc_reset_sync in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["lookup.flush_acknowledge", "ring_node.flush_send", "ring_node.snapshot_acknowledge", "ring_node.snapshot_request"]
reason = "four-phase handshake signals, each held until its acknowledge returns, enter the other domain through glc_sync two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["ring_node.control"]
reason = "the two CONTROL bits are independent quasi-static levels, each held for at least one ring period, and each is synchronised on its own by a glc_sync two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["ring_node.snapshot"]
to = ["ring_node.shadow"]
reason = "the counter snapshot is held from the snapshot request until its acknowledge, and the shadow loads only on the synchronised request"

# directed runs on the joined flush and on requests that meet an open lookup
[[extra_bench]]
top = "glc_flush_count_tb"
files = ["tb/glc_tb_pkg.sv", "tb/unit/glc_flush_count_tb.sv"]
plusargs = ["+test=flush_join", "+test=flush_join +seed=2", "+test=count_adjacent", "+test=count_retry"]

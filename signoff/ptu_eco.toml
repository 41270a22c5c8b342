include = "signoff/ptu.limits.toml"
design = "build/eco/tree/design.json"
patience = 4

[vars]
frozen_start = "build/flow/results/asap7/ptu/base/6_final.odb"
eco_results = "build/eco/flow/results/asap7/ptu/base"

[files]
synth = "$eco_results/1_synth.v"
odb = "$eco_results/6_final.odb"
gds = "$eco_results/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# ECO ON THE SIGNED-OFF DATABASE

[frozen]
start = "$frozen_start"
keep = ["ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "eco_changed_pct"    # placed instances added, removed, resized or moved, against fewer than 3%
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 3.0

# POWER

# Added to each of the twenty macros, so that the least active trace macro
# counts the 2.5 mW that IR analysis asks of it over the whole workload run
# (0.24 mW of its own from the gated clock). Each rule macro then counts
# more than its 1.5 mW, so the IR figure is pessimistic there.
[power]
macro_mw.fakeram_256x64 = 2.3

# MODES

[[mode]]
name = "func"
sdc = ["constraints/ptu.sdc", "constraints/ptu_scan.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ptu.sdc", "constraints/ptu_scan.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# RESETS AND SCAN

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and pass through flop chains before they reach any register"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "shift leaves scan_en free, so the synchronizers' first stages take the raw pins through their D inputs as in func"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from axi_clk to clk; it drives only the SI pin of the next scan flop"

# PORTS THAT THE SPECIFICATION LEAVES UNUSED

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words and the slave ignores address bits 1:0"

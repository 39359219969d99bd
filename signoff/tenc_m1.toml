include = "signoff/tenc.limits.toml"
design = "$m1/design.json"

# A build outside the checkout is judged with -D m1=FOLDER -D base=FOLDER.
[vars]
m1 = "build/tenc_m1"
base = "build/tenc"

[files]
synth = "$m1/synth.v"
odb = "$m1/final.odb"
gds = "$m1/final.gds"

# FROZEN
# A metal-only change: every cell of the base, fill included, stays where it is, and so do the
# masks above Metal4. The patch connects spare cells on Metal1 to Metal4 and their vias, because
# the spares' pins and tie wires are on Metal1 and Metal2 and the ECO nets are routed up to Metal4.
[frozen]
start = "$base/final.odb"
keep = ["base_layers", "pins", "outline", "ports"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the no-update bit must reach the base's silicon through new metal masks only"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tenc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tenc.sdc"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*write_gray*", "*read_gray*"]
reason = "queue pointers cross as Gray codes through tenc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*core_down*", "*core_idle*", "*fabric_down*", "*fabric_idle*"]
reason = "reset handshake flags of each queue, levels held until the other side answers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through tenc_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester holds the resets"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties scan_out low"

# SHIFT MODE PORTS
[[timing.port]]
name = ["tok_*", "ref_in*", "ref_out*", "part_*", "hdr_*", "spill_*", "refill_*", "scan_in*", "scan_out*",
        "core_rst_n", "fabric_rst_n"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# POWER
# The base's goal: the change adds six registers that hold their value except at a frame's start.
[[goal]]
figure = "power_mw"
max = 43.5

# HAND-OFF VIEWS
# make views_tenc_m1 builds them from the final database, and make views_commit VIEW_REV=tenc_m1 copies them here.
[[rebuilt]]
committed = "views/tenc_m1/tenc.lef"
built = "$m1/views/tenc.lef"

[[rebuilt]]
committed = "views/tenc_m1/tenc_*.lib"
built = "$m1/views/tenc_*.lib"

[[rebuilt]]
committed = "views/tenc_m1/tenc.sdc"
built = "$m1/views/tenc.sdc"

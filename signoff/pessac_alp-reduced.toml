# ==============================================================================
# pessac_alp-reduced.toml
# Sign-off of the top in the reduced outline
# ==============================================================================

include = "signoff/pessac_alp.limits.toml"
design = "designs/pessac_alp.json"
patience = 4

[vars]
part_views = "build/reduced/alp_part/views"

# The base's synthesized netlist stays the reference
[files]
synth = "build/pessac_alp/synth/results/asap7/pessac_alp/base/1_2_yosys.v"
odb = "build/reduced/pessac_alp/final/results/asap7/pessac_alp/base/6_final.odb"
gds = "build/reduced/pessac_alp/final/results/asap7/pessac_alp/base/6_final.gds"

# ==============================================================================
# Outline change
# ==============================================================================

# North pins move down with the edge and keep their x and order, so those
# are left out of the pin comparison
[frozen]
start = "build/pessac_alp/final/results/asap7/pessac_alp/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order"]
except = ["quad_*", "setup_*"]
reason = "the reduced outline is laid out again from the base's synthesized netlist; the north edge moves 27.81 um south with its quad and setup pins"

# 327.618 x 460.35 um
[[goal]]
figure = "die_area_um2"
max = 150819.0

[[mode]]
name = "func"
sdc = ["constraints/pessac_alp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pessac_alp.sdc"]

[[macro]]
name = "alp_part"
lef = "$part_views/alp_part.lef"
gds = "$part_views/alp_part.gds"
lib = { slow = "$part_views/alp_part_slow.lib", typical = "$part_views/alp_part_typ.lib", fast = "$part_views/alp_part_fast.lib" }

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "top flops are swapped for scan flops, stitched after placement behind each partition's chains to scan_out and into chain 8 on fabric_clk, and stitched again by clock leaf after the clock tree"


# ==============================================================================
# Clock domain crossings
# ==============================================================================

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.acknowledge_toggle", "u_regs.u_fabric.config_toggle", "u_regs.u_fabric.request_toggle"]
reason = "toggle handshakes of the register block, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.stage1", "u_reset.u_core_sync.stage2"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_reset.u_fabric_sync.stage1", "u_reset.u_fabric_sync.stage2"]
reason = "fabric reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_core_sync.clean", "u_reset.u_fabric_sync.clean"]
to = ["u_reset.u_core_in_fabric.stage1", "u_reset.u_core_in_fabric.stage2", "u_reset.u_fabric_in_core.stage1", "u_reset.u_fabric_in_core.stage2"]
reason = "each domain's synchronized reset, asserted asynchronously into the other domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.response"]
to = ["u_regs.u_fabric.core_data"]
reason = "read data, held from the acknowledge toggle until the next request and captured on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_fabric.request_index", "u_regs.u_fabric.request_flush", "u_regs.u_fabric.request_write"]
to = ["u_regs.u_core.response", "u_regs.u_core.flush"]
reason = "request fields, held from the request toggle until its acknowledge and used on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_fabric.config_hold"]
to = ["u_regs.u_core.idle_timeout"]
reason = "configuration word, held from the configuration toggle and taken on the synchronized toggle"

# ==============================================================================
# Allowed structures
# ==============================================================================

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite HTRANS[0] only tells SEQ from NONSEQ, and every transfer is taken alike"

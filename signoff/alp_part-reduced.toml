# ==============================================================================
# alp_part-reduced.toml
# Sign-off of the partition in the reduced outline
# ==============================================================================

include = "signoff/alp_part.limits.toml"
design = "designs/alp_part.json"

# The base's synthesized netlist stays the reference
[files]
synth = "build/alp_part/synth.v"
odb = "build/reduced/alp_part/final.odb"
gds = "build/reduced/alp_part/final.gds"

# ==============================================================================
# Outline change
# ==============================================================================

# Every signal pin lies on the spine edge at y 0, which the height change
# leaves in place, so those pins keep their shapes exactly. The comparison
# takes signal pins only, so the supply straps, of which the shorter core
# has fewer, need no exception.
[frozen]
start = "build/alp_part/final.odb"
keep = ["ports", "logic", "pins", "pin_order"]

# 76.032 x 177.12 um
[[goal]]
figure = "die_area_um2"
max = 13467.0

# The project's floorplan check holds the partition to the same 55%
[[goal]]
figure = "utilisation_pct"
max = 55.0

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc = ["constraints/alp_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alp_part.sdc"]

# ==============================================================================
# Macros and inserted logic
# ==============================================================================

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into two chains after placement"

# ==============================================================================
# Port budgets
# ==============================================================================

# Registers in the spine to partition registers, wire only outside
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.705]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The minimum on wr_data, xbar_data and slice_ready is 10 ps under the top's
# shortest arrival at the fast corner, flat
[[timing.port]]
name = "wr_data*"
modes = ["func"]
input_ns = [0.049, 0.705]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wr_en*"
modes = ["func"]
input_ns = [0.0, 0.705]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wr_slot*"
modes = ["func"]
input_ns = [0.0, 0.705]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wr_word*"
modes = ["func"]
input_ns = [0.0, 0.705]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wr_last*"
modes = ["func"]
input_ns = [0.0, 0.705]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.705]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.705]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wr_done*"
modes = ["func"]
output_ns = [0.0, 0.705]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Crossbar, E3 of one partition to E4 of another through the spine's mux
[[timing.port]]
name = "bank_data*"
modes = ["func"]
output_ns = [0.0, 0.870]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "xbar_data*"
modes = ["func"]
input_ns = [0.034, 0.870]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.0, 0.870]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Wave pins of the top
[[timing.port]]
name = "slice_ready"
modes = ["func"]
input_ns = [0.058, 0.945]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "slice_valid"
modes = ["func"]
output_ns = [0.0, 0.840]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "slice_data*"
modes = ["func"]
output_ns = [0.0, 0.840]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "slice_wave*"
modes = ["func"]
output_ns = [0.0, 0.840]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "slice_kind*"
modes = ["func"]
output_ns = [0.0, 0.840]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Minimum budgets from the top's shortest arrivals hold in shift too
[[timing.port]]
name = "wr_data*"
modes = ["shift"]
input_ns = [0.049, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "xbar_data*"
modes = ["shift"]
input_ns = [0.034, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "slice_ready"
modes = ["shift"]
input_ns = [0.058, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports in every mode, and every port in shift
[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

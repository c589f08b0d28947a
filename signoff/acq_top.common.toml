include = ["signoff/acq_top.limits.toml", "signoff/acq_top.sources.toml"]
design = "designs/acq_top.json"
patience = 4

[vars]
views = "build/acq_partition/views"
results = "build/acq_top/orfs/results/ihp-sg13g2/acq_top/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "acq_partition"
lef = "$views/acq_partition.lef"
gds = "$views/acq_partition.gds"
lib = { slow_1p08V_125C = "$views/acq_partition_slow_1p08V_125C.lib", fast_1p32V_m40C = "$views/acq_partition_fast_1p32V_m40C.lib", typ_1p20V_25C = "$views/acq_partition_typ_1p20V_25C.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and chained after placement"

# AXI4-Lite responses are OKAY (00) or SLVERR (10) only
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR, so bit 0 of both response fields is always 0"

# Both resets enter through a two-stage synchronizer that also times their assertion.
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in assertion and release"

# In shift mode the synchronizers pass the pins straight through, and both are held inactive.
[[crossing]]
scheme = "static"
from = ["rst_core_n", "rst_axi_n"]
modes = ["shift"]
reason = "resets are held inactive while chains shift, and the synchronizers are bypassed in test mode"

# Ports that the specification's limits leave to the project
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20
modes = ["func"]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20
modes = ["shift"]

[[timing.port]]
name = "*"
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20
modes = ["shift"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20
modes = ["func"]

# Peak workload
# The workload run marks the part of its stream in which every SRAM writes and reads each sample.
[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

include = "signoff/pool_bank.limits.toml"
design = "designs/pool_bank.json"

# A trial layout is judged with -D bank=...
[vars]
bank = "build/bank"

[files]
synth = "$bank/1_synth.v"
odb = "$bank/final.odb"
gds = "$bank/final.gds"

# PORT BUDGETS
# The operand ports reach the top's north edge directly, so they keep the top's 380 ps budget.
# The station ports face registers of the top right below the bank, which take 40% of the period.
[[timing.port]]
name = ["rd_*", "wr_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/pool_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pool_bank.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after synthesis"

# COVERAGE
[[coverage.exclude]]
module = "sync_bit"
text = ["if (rst) begin"]
reason = "the bank has no synchronizer of its own, and every instance in the top ties rst to 0, so the reset arm is switched off by a constant"

# CROSSINGS
# rst_n is asserted asynchronously and released through the two-stage reset synchronizer.
# In the functional mode test_mode is held at 0, so rst_n reaches only the synchronizer's
# asynchronous clears. The shift mode holds test_mode at 1, which deselects the
# synchronizer: rst_n is timed as data into the registers, and the clears keep only a bound.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func", "shift"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer"

include = "signoff/pool.limits.toml"
design = "designs/pool.json"
# The timing audit of the top (sdc, exceptions, clocks, constrained) had not ended after
# 60 minutes at the default patience, beside other runs (top_signoff_v).
patience = 6

# A trial layout or trial bank views are judged with -D top=... or -D bank_views=...
[vars]
top = "build/top"
bank_views = "build/bank/views"
bank_gds = "build/bank/final.gds"

[files]
synth = "$top/1_synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "pool_bank"
lef = "$bank_views/pool_bank.lef"
gds = "$bank_gds"
lib = { slow = "$bank_views/pool_bank_ss.lib", typical = "$bank_views/pool_bank_tt.lib", fast = "$bank_views/pool_bank_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pool.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pool.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "haddr[8]", "haddr[9]", "haddr[10]", "haddr[11]", "haddr[12]",
         "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]",
         "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]",
         "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "hburst", "hmastlock",
         "hprot", "htrans[0]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]",
         "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]",
         "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]",
         "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the register slave decodes only haddr[7:2] and htrans[1], the widest register takes hwdata[10:0], and burst, protection and lock change nothing in it"

[[allow]]
what = "constant_output"
names = ["hrdata[11]", "hrdata[12]", "hrdata[13]", "hrdata[15]", "hrdata[16]", "hrdata[18]", "hrdata[19]", "hrdata[21]",
         "hrdata[23]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "no register is wider than 11 bits, and the identification word 0x41524601 has these bits at 0"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.stage"]
modes = ["func"]
reason = "asserted at any time and released through the top's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["g_bank[*].u_bank.rst_n"]
modes = ["func"]
reason = "each bank releases it through its own reset synchronizer (u_reset_sync), which the bank's sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_registers.acknowledge", "u_registers.alive"]
reason = "the AHB bridge's four-phase handshake: request into u_request_sync on clk, acknowledge and alive into the bridge's sync_bit stages on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_address", "u_bridge.request_write", "u_bridge.request_data"]
reason = "held by the bridge from the rise of request until the handshake closes, and taken on clk only with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.acknowledge_data"]
to = ["u_bridge.hrdata"]
reason = "held on clk until request falls, and taken on hclk only with the synchronized acknowledge"

# GOALS
# The copy workload's figures are held to the specification's 500 lines per kcycle, like the
# miss workload's in the limits, so that a shortfall stands as an open item.
[[goal]]
figure = "bench_copy_fill_lines_per_kcycle"
min = 500

[[goal]]
figure = "bench_copy_spill_lines_per_kcycle"
min = 500

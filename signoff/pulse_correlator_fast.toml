# Sign-off of the pulse correlator, fast grade
include = "signoff/pulse_correlator.limits.toml"
design = "design_fast.json"

# Every tool gets twice its default time for 37,000 cells and ten macros
patience = 2

# The final stage, which make signoff judges and hands off
[vars]
final_stage = "6_eco"

[files]
synth = "build/synth/pulse_correlator.v"
def = "build/layout/$final_stage.def"
gds = "build/layout/$final_stage.gds"

# The fast grade's clk period (92.16 MHz)
[[goal]]
figure = "period_ns"
max = 10.8507

# Clock and total power at the fast clock
# The standard grade's 17 mW of clock power and 59.6 mW of other logic power scale with the clock ratio of 1.2,
# and the 72 mW of the macros does not.
[[goal]]
figure = "clock_power_mw"
max = 20.4

[[goal]]
figure = "power_mw"
max = 143.5

# Runs beside the design description's twelve (it takes at most twelve): the window peak and access error
# interrupts, and the result queue's reserve under a held stream
[[extra_bench]]
top = "pulse_correlator_tb"
files = ["tb/stream_monitor.sv", "tb/pulse_correlator_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=peak_irq", "+test=peak_irq_resets", "+test=access_error", "+test=access_error_resets",
            "+test=result_reserve"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pulse_correlator_func.sdc"]
vars = { CLK_PERIOD_NS = "10.8507" }

[[mode]]
name = "shift"
sdc = ["constraints/pulse_correlator_shift.sdc"]

# SRAM macros, with the run-time LEFs that give their input pins a gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM Liberty limits the address and mask slew to 0.04 ns, which no cell meets. The SDC's 1.0 ns limit holds there instead."

# Boundary of the SoC
[[timing.port]]
name = ["clk", "pclk"]
driver = "sky130_fd_sc_hd__clkbuf_8"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Outputs carry the SoC's wire to their first receiver, as the specification derives it
[[timing.port]]
name = ["smp_tready", "tx_ready", "dp_ready", "res_tdata*", "res_tlast", "res_tvalid", "scan_out*"]
load_ff = 42

[[timing.port]]
name = ["prdata*", "pready", "pslverr", "irq"]
load_ff = 37

# Scan ports, whose shift budgets are the specification's
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# In func the scan ports take the budgets of the links beside them
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.9]

# Functional ports keep their budgets in shift, so that no path goes untimed there
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["dp_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 5.9]
output_ns = [0.0, 5.9]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan insertion
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops are swapped in after the floorplan and stitched after the first global placement. The RTL ties scan_out low until then."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "The lockup latch after the pclk flops carries the shared chain into the clk flops on the opposite phase."

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["dp_data[20]", "dp_data[21]", "dp_data[22]", "dp_data[23]", "dp_data[24]", "dp_data[25]", "dp_data[26]", "dp_data[27]", "dp_data[28]"]
reason = "The depth word carries the channel in [31:29] and the delay in [19:0]. Bits [28:20] are ignored."

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "Registers are 32 bits wide and word-aligned, so the byte address bits [1:0] are ignored."

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "The bridge answers no earlier than the cycle after the setup phase, which is always an access phase, so penable is not needed."

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers in shift, so the tester drives every register's reset directly."

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "Both resets are asserted asynchronously and released through a two-flop reset synchronizer in their own domain."

# APB bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request"]
reason = "The bridge's request is seen in clk through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.write", "u_apb_bridge.address", "u_apb_bridge.write_data"]
reason = "Direction, address and write data are held while the request is up and are read in clk only once the synchronized request is seen."

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge", "u_register_file.core_ready", "u_register_file.interrupt"]
reason = "The acknowledge, the core reset state and the interrupt are seen in pclk through two-flop synchronizers."

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data", "u_register_file.error"]
reason = "Read data and the error flag are held while the acknowledge is up and are taken in pclk only once the synchronized acknowledge is seen."

# Carry-save multipliers
[[retimed]]
registers = ["u_transform_engine.g_twiddle[*].u_complex_multiplier.*", "gen_lane[*].u_product_lane.u_complex_multiplier.*"]
reason = "Synthesis keeps each multiplier's carry-save rows in another, equal redundant form and drops the low product bits that the engine never reads, so those registers have no one-to-one partner. The equivalence job proves the whole netlist equal to the RTL."

# Supply feed points
# The SoC's met5 straps join the block's at both ends of every strap, on the west and east edges, so the drop is
# judged from there and not from the whole length of the straps.
[power.sources]
vccd1 = [
    ["met5", 6.0, 31.84], ["met5", 2172.5, 31.84], ["met5", 6.0, 59.04], ["met5", 2172.5, 59.04],
    ["met5", 6.0, 86.24], ["met5", 2172.5, 86.24], ["met5", 6.0, 113.44], ["met5", 2172.5, 113.44],
    ["met5", 6.0, 140.64], ["met5", 2172.5, 140.64], ["met5", 6.0, 167.84], ["met5", 2172.5, 167.84],
    ["met5", 6.0, 195.04], ["met5", 2172.5, 195.04], ["met5", 6.0, 222.24], ["met5", 2172.5, 222.24],
    ["met5", 6.0, 249.44], ["met5", 2172.5, 249.44], ["met5", 6.0, 276.64], ["met5", 2172.5, 276.64],
    ["met5", 6.0, 303.84], ["met5", 2172.5, 303.84], ["met5", 6.0, 331.04], ["met5", 2172.5, 331.04],
    ["met5", 6.0, 358.24], ["met5", 2172.5, 358.24], ["met5", 6.0, 385.44], ["met5", 2172.5, 385.44],
    ["met5", 6.0, 412.64], ["met5", 2172.5, 412.64], ["met5", 6.0, 439.84], ["met5", 2172.5, 439.84],
    ["met5", 6.0, 467.04], ["met5", 2172.5, 467.04], ["met5", 6.0, 494.24], ["met5", 2172.5, 494.24],
    ["met5", 6.0, 521.44], ["met5", 2172.5, 521.44], ["met5", 6.0, 548.64], ["met5", 2172.5, 548.64],
    ["met5", 6.0, 575.84], ["met5", 2172.5, 575.84], ["met5", 6.0, 603.04], ["met5", 2172.5, 603.04],
    ["met5", 6.0, 630.24], ["met5", 2172.5, 630.24], ["met5", 6.0, 657.44], ["met5", 2172.5, 657.44],
    ["met5", 6.0, 684.64], ["met5", 2172.5, 684.64], ["met5", 6.0, 711.84], ["met5", 2172.5, 711.84],
    ["met5", 6.0, 739.04], ["met5", 2172.5, 739.04], ["met5", 6.0, 766.24], ["met5", 2172.5, 766.24],
    ["met5", 6.0, 793.44], ["met5", 2172.5, 793.44], ["met5", 6.0, 820.64], ["met5", 2172.5, 820.64],
    ["met5", 6.0, 847.84], ["met5", 2172.5, 847.84], ["met5", 6.0, 875.04], ["met5", 2172.5, 875.04],
    ["met5", 6.0, 902.24], ["met5", 2172.5, 902.24], ["met5", 6.0, 929.44], ["met5", 2172.5, 929.44],
    ["met5", 6.0, 956.64], ["met5", 2172.5, 956.64], ["met5", 6.0, 983.84], ["met5", 2172.5, 983.84],
    ["met5", 6.0, 1011.04], ["met5", 2172.5, 1011.04], ["met5", 6.0, 1038.24], ["met5", 2172.5, 1038.24],
    ["met5", 6.0, 1065.44], ["met5", 2172.5, 1065.44], ["met5", 6.0, 1092.64], ["met5", 2172.5, 1092.64],
    ["met5", 6.0, 1119.84], ["met5", 2172.5, 1119.84], ["met5", 6.0, 1147.04], ["met5", 2172.5, 1147.04],
    ["met5", 6.0, 1174.24], ["met5", 2172.5, 1174.24], ["met5", 6.0, 1201.44], ["met5", 2172.5, 1201.44],
    ["met5", 6.0, 1228.64], ["met5", 2172.5, 1228.64], ["met5", 6.0, 1255.84], ["met5", 2172.5, 1255.84],
    ["met5", 6.0, 1283.04], ["met5", 2172.5, 1283.04], ["met5", 6.0, 1310.24], ["met5", 2172.5, 1310.24],
    ["met5", 6.0, 1337.44], ["met5", 2172.5, 1337.44], ["met5", 6.0, 1364.64], ["met5", 2172.5, 1364.64],
    ["met5", 6.0, 1391.84], ["met5", 2172.5, 1391.84], ["met5", 6.0, 1419.04], ["met5", 2172.5, 1419.04],
    ["met5", 6.0, 1446.24], ["met5", 2172.5, 1446.24], ["met5", 6.0, 1473.44], ["met5", 2172.5, 1473.44],
    ["met5", 6.0, 1500.64], ["met5", 2172.5, 1500.64], ["met5", 6.0, 1527.84], ["met5", 2172.5, 1527.84],
    ["met5", 6.0, 1555.04], ["met5", 2172.5, 1555.04], ["met5", 6.0, 1582.24], ["met5", 2172.5, 1582.24],
    ["met5", 6.0, 1609.44], ["met5", 2172.5, 1609.44], ["met5", 6.0, 1636.64], ["met5", 2172.5, 1636.64],
]
vssd1 = [
    ["met5", 6.0, 18.24], ["met5", 2172.5, 18.24], ["met5", 6.0, 45.44], ["met5", 2172.5, 45.44],
    ["met5", 6.0, 72.64], ["met5", 2172.5, 72.64], ["met5", 6.0, 99.84], ["met5", 2172.5, 99.84],
    ["met5", 6.0, 127.04], ["met5", 2172.5, 127.04], ["met5", 6.0, 154.24], ["met5", 2172.5, 154.24],
    ["met5", 6.0, 181.44], ["met5", 2172.5, 181.44], ["met5", 6.0, 208.64], ["met5", 2172.5, 208.64],
    ["met5", 6.0, 235.84], ["met5", 2172.5, 235.84], ["met5", 6.0, 263.04], ["met5", 2172.5, 263.04],
    ["met5", 6.0, 290.24], ["met5", 2172.5, 290.24], ["met5", 6.0, 317.44], ["met5", 2172.5, 317.44],
    ["met5", 6.0, 344.64], ["met5", 2172.5, 344.64], ["met5", 6.0, 371.84], ["met5", 2172.5, 371.84],
    ["met5", 6.0, 399.04], ["met5", 2172.5, 399.04], ["met5", 6.0, 426.24], ["met5", 2172.5, 426.24],
    ["met5", 6.0, 453.44], ["met5", 2172.5, 453.44], ["met5", 6.0, 480.64], ["met5", 2172.5, 480.64],
    ["met5", 6.0, 507.84], ["met5", 2172.5, 507.84], ["met5", 6.0, 535.04], ["met5", 2172.5, 535.04],
    ["met5", 6.0, 562.24], ["met5", 2172.5, 562.24], ["met5", 6.0, 589.44], ["met5", 2172.5, 589.44],
    ["met5", 6.0, 616.64], ["met5", 2172.5, 616.64], ["met5", 6.0, 643.84], ["met5", 2172.5, 643.84],
    ["met5", 6.0, 671.04], ["met5", 2172.5, 671.04], ["met5", 6.0, 698.24], ["met5", 2172.5, 698.24],
    ["met5", 6.0, 725.44], ["met5", 2172.5, 725.44], ["met5", 6.0, 752.64], ["met5", 2172.5, 752.64],
    ["met5", 6.0, 779.84], ["met5", 2172.5, 779.84], ["met5", 6.0, 807.04], ["met5", 2172.5, 807.04],
    ["met5", 6.0, 834.24], ["met5", 2172.5, 834.24], ["met5", 6.0, 861.44], ["met5", 2172.5, 861.44],
    ["met5", 6.0, 888.64], ["met5", 2172.5, 888.64], ["met5", 6.0, 915.84], ["met5", 2172.5, 915.84],
    ["met5", 6.0, 943.04], ["met5", 2172.5, 943.04], ["met5", 6.0, 970.24], ["met5", 2172.5, 970.24],
    ["met5", 6.0, 997.44], ["met5", 2172.5, 997.44], ["met5", 6.0, 1024.64], ["met5", 2172.5, 1024.64],
    ["met5", 6.0, 1051.84], ["met5", 2172.5, 1051.84], ["met5", 6.0, 1079.04], ["met5", 2172.5, 1079.04],
    ["met5", 6.0, 1106.24], ["met5", 2172.5, 1106.24], ["met5", 6.0, 1133.44], ["met5", 2172.5, 1133.44],
    ["met5", 6.0, 1160.64], ["met5", 2172.5, 1160.64], ["met5", 6.0, 1187.84], ["met5", 2172.5, 1187.84],
    ["met5", 6.0, 1215.04], ["met5", 2172.5, 1215.04], ["met5", 6.0, 1242.24], ["met5", 2172.5, 1242.24],
    ["met5", 6.0, 1269.44], ["met5", 2172.5, 1269.44], ["met5", 6.0, 1296.64], ["met5", 2172.5, 1296.64],
    ["met5", 6.0, 1323.84], ["met5", 2172.5, 1323.84], ["met5", 6.0, 1351.04], ["met5", 2172.5, 1351.04],
    ["met5", 6.0, 1378.24], ["met5", 2172.5, 1378.24], ["met5", 6.0, 1405.44], ["met5", 2172.5, 1405.44],
    ["met5", 6.0, 1432.64], ["met5", 2172.5, 1432.64], ["met5", 6.0, 1459.84], ["met5", 2172.5, 1459.84],
    ["met5", 6.0, 1487.04], ["met5", 2172.5, 1487.04], ["met5", 6.0, 1514.24], ["met5", 2172.5, 1514.24],
    ["met5", 6.0, 1541.44], ["met5", 2172.5, 1541.44], ["met5", 6.0, 1568.64], ["met5", 2172.5, 1568.64],
    ["met5", 6.0, 1595.84], ["met5", 2172.5, 1595.84], ["met5", 6.0, 1623.04], ["met5", 2172.5, 1623.04],
]

kind = "block"
kit = "ihp-sg13g2"
cells = 65000                      # ceiling: twice the estimate of 32,500 placed instances

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"   # code RAM (8) and data RAM (4)

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"   # key RAM (2)

[limits]
ir_drop_pct = 1.0                  # the block's share of the 3 % per rail; the chip takes 2 %

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = ["clk"]                     # core, 122.04 MHz (9 x 13.56 MHz)
modes = ["func"]
period_ns = 8.194
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]                    # APB, 32 MHz, asynchronous to clk
modes = ["func"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]                       # scan shift, 25 MHz on every clock
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORT BUDGETS
[[timing.port]]
name = ["m_h*", "s_h*"]            # AHB-Lite manager and subordinate
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["ent_*"]                   # entropy link
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["irq*", "alarm*"]          # interrupts and alarms
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["apb_*"]                   # APB control port, on pclk
modes = ["func"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

[[timing.port]]
name = ["*"]                       # every port in scan shift
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["clk", "pclk"]             # clock sources from the chip tree
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# GOALS
[[goal]]
figure = "bench_ipc_permille"      # FIGURE ipc_permille: straight-line independent code, countermeasures off
min = 1000

[[goal]]
figure = "bench_branch_cycles"     # FIGURE branch_cycles: taken branch to first issue of its target
max = 5

[[goal]]
figure = "bench_load_use_cycles"   # FIGURE load_use_cycles: data or key RAM load to dependent issue
max = 4

# OUTLINE
[[goal]]
figure = "die_area_um2"            # 2080 x 1300 um at 1.6:1, fixed at RTL freeze
max = 2704000.0

# ============================================================================
# blida_tpe.limits.toml    Blida-TPE sign-off limits from the specification
# ============================================================================

kind  = "block"
kit   = "ihp-sg13g2"

# The specification plans about 32,000 cells. Trial synthesis at the accepted
# merge queue depth of 4 counts about 46,000, and the ceiling stays at 64,000.
cells = 64000

# ---------------------------------------------------------------- limits ---
# Static drop must stay within 2% of the supply at 1.25 times the power-virus
# power. Static drop is linear in current, so the bar at the power-virus power
# itself is 2% / 1.25 = 1.6%.
[limits]
ir_drop_pct = 1.6

# --------------------------------------------------------------- routing ---
# Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry the grid.
[routing]
top_layer = "Metal5"

# ------------------------------------------------------------------ decks ---
# The chip is delivered with its own seal ring and fill.
[decks]
density = true

# ----------------------------------------------------------------- timing ---
# Crossings between pat_clk, ret_clk and host_clk, and the asynchronous reset,
# are bounded to one functional period.
[timing]
max_delay_ns = 10.0

# Functional mode: every clock 100 MHz.
[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift: 25 MHz on the pattern clock pad.
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# Board load on every output pad, functional mode.
[[timing.port]]
name    = "*"
modes   = ["func"]
load_ff = 10000.0

# Site drive buses (against drv_clk) and return buses (against ret_clk).
[[timing.port]]
name      = "site*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 4.5]
load_ff   = 10000.0

# Host link, each way.
[[timing.port]]
name      = "host*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff   = 10000.0

# Scan shift: the tester drives every input 10 ns after the pat_clk edge at
# its pad, within 1 ns, and strobes every output a quarter period before the
# next edge.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [9.0, 11.0]
output_ns = [0.0, 10.0]
load_ff   = 10000.0

# ------------------------------------------------------------------ goals ---
# Power-virus run: one vector per site per cycle, all four banks written
# each cycle.
[[goal]]
figure = "bench_vectors_per_site_cycle"
min    = 1.0

[[goal]]
figure = "bench_bank_writes_per_cycle"
min    = 4.0

# Outline fixed at RTL freeze: the 53% starting utilization gives a
# 2,432.64 um square core in a 3,158.40 um square die.
[[goal]]
figure = "die_area_um2"
max    = 9975491

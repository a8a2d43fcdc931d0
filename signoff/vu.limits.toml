kind = "block"
kit = "asap7"
cells = 45000

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "*"
uncertainty_ns = [0.01, 0.02]

[[timing.port]]
name = "*"
input_pct = [5, 35]
output_pct = [5, 35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.request", "u_core.ack_q"]
reason = "four-phase handshake between cfg_clk and core_clk"

kind = "block"
kit = "asap7"
cells = 8800

[timing]
max_delay_ns = 2.0

# shift times every clock together at four core periods
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.01, 0.02]

# a capture pulses the three clocks in turn, two controller cycles apart
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 16.0
uncertainty_ns = [0.01, 0.02]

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
scheme = "other"
from = ["u_vu.u_cfg.*"]
to = ["scan_out"]
reason = "the last flop of a cfg_clk chain drives its scan_out, which the compactor samples only in shift, where every clock pulses in phase and the shift mode times it"

[[crossing]]
scheme = "synchroniser"
from = ["u_vu.u_cfg.request", "u_vu.u_core.ack_q"]
reason = "request and acknowledge of the four-phase handshake between cfg_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_vu.u_cfg.keys*", "u_vu.u_cfg.bounds*", "u_vu.u_cfg.scramble*", "u_vu.u_cfg.cfg_status*", "u_vu.u_core.snapshot*"]
reason = "staged table, status request and snapshot, held stable while the handshake crosses"

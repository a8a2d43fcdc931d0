include = "signoff/vu.toml"

[[allow]]
what = "latch"
names = ["tpi_lockup_*"]
reason = "the lockup latches that hahndorf-tpi puts at each change of clock or edge in a chain"

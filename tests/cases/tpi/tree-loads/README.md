# Test-control loads on buffered trees

The block `trees` has 193 scan flops on two clocks (`clk_a`, `clk_b`) in four
clusters at the corners of a 56 um die. Each cluster is a 16-input AND or OR
tree that gates 16 captures, with eight registers held by `test_mode` and
eight by its complement, which a single INVx2 in the middle of the die
drives. `block.tcl` writes the netlist at test time and `place.tcl` places
it. As in the stock flow's resize step, the case analysis of `scan_en` and
`test_mode` is not read, each port gets a BUFx4, and `repair_design` with a
fanout limit of 16 builds both nets into trees. No netlist or database of
the case is committed.

`variant.tcl` makes three inputs from that placement.

| variant | tree drivers | purpose |
|---|---|---|
| `room` | as `repair_design` left them (BUFx2 and HB3xp67) | new loads on the nearest driver with room |
| `full` | every driver of a port's own value an HB1xp67, the complement's kept | no driver of `scan_en` has room, and `test_mode` has room only on its complement |
| `lone` | as `full`, with the one functional INVx2 made an INVx1 | the complement's inverter is the only INVx2 that the tool's inverters could share a limit with |

`insert` runs on each with two chains and `tpff_ratio` 20. `check.tcl`
judges a result from its own OpenROAD session, with placement parasitics
and the Liberty `max_capacitance` of the settings' files. A new load is an
input pin on a net of a tree in the result that was not on that tree in
the input.

| check | passes when |
|---|---|
| `tree_exists` | both ports have a tree in the input and a net of their own value in the result |
| `tree_port_net` | no new load is on a port net, except the input of a `tpi_tree_<n>` buffer where no tree driver has room for it and no driver of the complement has room for an inverter |
| `tree_polarity` | every new load is on a net of the port's value, the input of a `tpi_tree_<n>` inverter on the complement, and every TP-FF's SE and every control gate's A pin on its port's tree |
| `tree_room` | the driver of every new load carries at most `load_ratio` of its `max_capacitance` at both corners |
| `tree_nearest` | no tree driver of the input nearer to the load pin than its own has room for it, and no load is on a `tpi_tree_<n>` cell of another TP-FF's group |
| `tree_own_cells` | every `tpi_tree_<n>` cell is a BUF-row buffer or an INVx2 within 4 x `max_displacement_um` of a load, at least one of its loads has no room on any tree driver of the input, and an inverter has no tree driver with room for a BUFx2 in its place |
| `tree_stock_loads_kept` | every pin that was on a tree in the input is on the same net |
| `changes_format` | the format check of `tests/tpi/lib.tcl` |
| `changes_ports` | the `ports` of each `tpff` line names only the ports, and lists exactly the sorted input pins of the line's cells, `tpi_tree_<n>` cells left out, that lie on a net of that port's value |
| `changes_links` | the `link` of each `lockup` and `scan_out` line names the element or port that feeds its cell and the one that the cell feeds, looking through the tool's buffers, a `scan_out` line's chain matches its port, and every latch and scan-out buffer has a line |
| `exercised` | the result has new loads, and in `full` a load passed over a nearer driver without room, a buffer of the tool's own fed from the `scan_en` port net and an inverter of its own on `test_mode` |

Each check is also run on a `room` result with one fault planted in the
checker's session or in a copy of the change list, and must fail there: a
load moved onto the port net, onto the complement, onto a driver without
room or onto a farther driver with room, a tool buffer under a load whose
driver has room (fed from that driver, or from the port net), a stock SE pin
moved to another tree net, `ports` keyed by a tree net or short of a pin, a
latch's `link` reversed, and a site's `sinks`, a `tpff` line's `ports` or a
`scan_out` line's `link` left out.

Where the specification is silent, the checks decide as follows.

- A pin's position is the centre of its shapes. A driver counts as nearer
  only by more than 0.1 um, so ties within that are not judged.
- The tool does not record the order in which it made its cells, so only
  the tree drivers of the input count against a load's driver or against
  making a cell.
- Loads are measured on the written database. A load connected later can
  only make a driver look fuller than the tool saw it, which weakens
  `tree_nearest` without failing it wrongly. A group refused after its loads
  were connected (`SLACK` in these results) leaves its drivers emptier than
  the tool saw them, so a `tree_nearest` failure names both drivers and
  distances for a second look.

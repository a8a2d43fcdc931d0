# take the register-file banks off their clock net before the tree is built
# The tree builder would give the banks a macro tree of their own, clocked well
# ahead of the flops, and hold repair would then pay for the difference.
set ::bank_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::bank_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}

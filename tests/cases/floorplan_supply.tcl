# One register's VDD pin left open

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] || [string match DFFHQN* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

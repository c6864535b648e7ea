# the first SRAM's port 1 clock hangs on the clock port's net, ahead of the whole tree
set block [ord::get_db_block]
set srams [lsort [lmap inst [$block getInsts] {expr {[string match sky130_sram_* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]]
set pin [[$block findInst [lindex $srams 0]] findITerm clk1]
$pin disconnect
$pin connect [[$block findBTerm tdc_clk] getNet]

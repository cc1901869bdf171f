# Konstanz-PDAF repair after global placement

source flow/common/open.tcl
source flow/pdaf_top/setup.tcl

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

# Buffer each input again where repair left its port driving a cell itself
# Sign-off wants a buffer between every port and the logic, and repair took
# rst_core_n's buffer out at the 1.2 GHz grade's top.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $port in {clk_core clk_ring} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match BUF* [$master getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    regsub -all {[^A-Za-z0-9_]} $port _ label
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx3_ASAP7_75t_SL \
      -buffer_name port_buffer_$label -net_name port_buffer_$label
    puts "repair: $port buffered again"
  }
}

report_stage $output
save_stage $output

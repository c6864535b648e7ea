# nets of the base that the change joins, as functions of its registers
# The bridge handles a transfer when the request is seen, no acknowledge or table access is
# pending and presetn has been seen released. Register space is word address 0x000 to 0x0FF.

irq_status_write = q('u_bridge_tdc.u_req_sync.data_out') & ~q('u_bridge_tdc.ack') & ~q('u_bridge_tdc.table_req') & q('u_bridge_tdc.u_pclk_reset_sync.stages[1]') & q('u_bridge_pclk.held_write') & ~q('u_bridge_pclk.held_addr[9]') & ~q('u_bridge_pclk.held_addr[8]') & ~q('u_bridge_pclk.held_addr[0]') & ~q('u_bridge_pclk.held_addr[1]') & q('u_bridge_pclk.held_addr[2]') & q('u_bridge_pclk.held_addr[3]') & ~q('u_bridge_pclk.held_addr[4]') & ~q('u_bridge_pclk.held_addr[5]') & ~q('u_bridge_pclk.held_addr[6]') & ~q('u_bridge_pclk.held_addr[7]')
irq_enable_write = q('u_bridge_tdc.u_req_sync.data_out') & ~q('u_bridge_tdc.ack') & ~q('u_bridge_tdc.table_req') & q('u_bridge_tdc.u_pclk_reset_sync.stages[1]') & q('u_bridge_pclk.held_write') & ~q('u_bridge_pclk.held_addr[9]') & ~q('u_bridge_pclk.held_addr[8]') & q('u_bridge_pclk.held_addr[0]') & ~q('u_bridge_pclk.held_addr[1]') & q('u_bridge_pclk.held_addr[2]') & q('u_bridge_pclk.held_addr[3]') & ~q('u_bridge_pclk.held_addr[4]') & ~q('u_bridge_pclk.held_addr[5]') & ~q('u_bridge_pclk.held_addr[6]') & ~q('u_bridge_pclk.held_addr[7]')
trig_ignored = q('u_sweep.running') & ~q('u_sweep.stopping') & q('u_regfile.acq_en') & q('u_sweep.trig_q') & (q('u_sweep.armed') | q('u_sweep.window_open'))

# read multiplexer: the address decodes of the two registers, the read strobe and the ID term
status_select = ~q('u_bridge_pclk.held_addr[0]') & ~q('u_bridge_pclk.held_addr[1]') & q('u_bridge_pclk.held_addr[2]') & q('u_bridge_pclk.held_addr[3]') & ~q('u_bridge_pclk.held_addr[4]') & ~q('u_bridge_pclk.held_addr[5]') & ~q('u_bridge_pclk.held_addr[6]') & ~q('u_bridge_pclk.held_addr[7]')
enable_select = q('u_bridge_pclk.held_addr[0]') & ~q('u_bridge_pclk.held_addr[1]') & q('u_bridge_pclk.held_addr[2]') & q('u_bridge_pclk.held_addr[3]') & ~q('u_bridge_pclk.held_addr[4]') & ~q('u_bridge_pclk.held_addr[5]') & ~q('u_bridge_pclk.held_addr[6]') & ~q('u_bridge_pclk.held_addr[7]')
register_read = q('u_bridge_tdc.u_req_sync.data_out') & ~q('u_bridge_tdc.ack') & ~q('u_bridge_tdc.table_req') & q('u_bridge_tdc.u_pclk_reset_sync.stages[1]') & ~q('u_bridge_pclk.held_write') & ~q('u_bridge_pclk.held_addr[9]') & ~q('u_bridge_pclk.held_addr[8]')
id_read = q('u_bridge_tdc.u_req_sync.data_out') & ~q('u_bridge_tdc.ack') & ~q('u_bridge_tdc.table_req') & q('u_bridge_tdc.u_pclk_reset_sync.stages[1]') & ~q('u_bridge_pclk.held_write') & ~q('u_bridge_pclk.held_addr[9]') & ~q('u_bridge_pclk.held_addr[8]') & ~q('u_bridge_pclk.held_addr[0]') & ~q('u_bridge_pclk.held_addr[1]') & ~q('u_bridge_pclk.held_addr[2]') & ~q('u_bridge_pclk.held_addr[3]') & ~q('u_bridge_pclk.held_addr[4]') & ~q('u_bridge_pclk.held_addr[5]') & ~q('u_bridge_pclk.held_addr[6]') & ~q('u_bridge_pclk.held_addr[7]')

# write data as the register file sees it
write_data_5 = q('u_bridge_pclk.held_wdata[5]')

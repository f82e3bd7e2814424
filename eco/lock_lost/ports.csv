port,kind,object
reg_addr[0],register,u_core.u_spi.reg_addr[0]
reg_addr[1],register,u_core.u_spi.reg_addr[1]
reg_addr[2],register,u_core.u_spi.reg_addr[2]
reg_addr[3],register,u_core.u_spi.reg_addr[3]
reg_addr[4],register,u_core.u_spi.reg_addr[4]
reg_addr[5],register,u_core.u_spi.reg_addr[5]
reg_addr[6],register,u_core.u_spi.reg_addr[6]
reg_read,register,u_core.u_spi.reg_read
reg_write,register,u_core.u_spi.reg_write
reg_wdata_2,register,u_core.u_spi.shift_q[2]
cnt_lock_loss,register,u_core.u_wide_rx.u_loss_cross.dst_pulse
lock_lost,flop_output,
lock_lost_d,flop_input,
read_d_2,old_d,u_core.u_regs.reg_rdata[2]
read_d_2_new,new_d,u_core.u_regs.reg_rdata[2]
flop,flop,sg13g2_sdfrbp_1
0 1 2,revision,u_core.u_regs.u_revision

# ECO 1 registers and the input pins whose fan-in cones are copied

# angle events in the sequencer, new
u_sequencer/angle_flip      D RESET_B
u_sequencer/begin_flip      D RESET_B
u_sequencer/angle_toggle    D RESET_B
u_sequencer/begin_toggle    D RESET_B

# event samples, interrupt bit, enable and angle count in the register file, new
u_axi_regs/angle_seen       D RESET_B
u_axi_regs/begin_seen       D RESET_B
u_axi_regs/irq_status[2]    D RESET_B
u_axi_regs/irq_enable[2]    D RESET_B
u_axi_regs/angles_taken[0]  D RESET_B
u_axi_regs/angles_taken[1]  D RESET_B
u_axi_regs/angles_taken[2]  D RESET_B
u_axi_regs/angles_taken[3]  D RESET_B

# interrupt output, which now also takes bit 2
u_axi_regs/axi_irq          D

# read data bits that the new fields and the new ID value reach
u_axi_regs/axi_rdata[0]     D
u_axi_regs/axi_rdata[1]     D
u_axi_regs/axi_rdata[2]     D
u_axi_regs/axi_rdata[24]    D
u_axi_regs/axi_rdata[25]    D
u_axi_regs/axi_rdata[26]    D
u_axi_regs/axi_rdata[27]    D

# Registers of the release 1.2 patch, by RTL name

# Pass-end flops beside the walkers
added   g_lane[0].u_walker.pass_end
added   g_lane[1].u_walker.pass_end
added   g_lane[2].u_walker.pass_end
added   g_lane[3].u_walker.pass_end
added   g_lane[4].u_walker.pass_end
added   g_lane[5].u_walker.pass_end

# PAT_DONE and IRQ_ENABLE[2]
added   u_regfile.pass_done[0]
added   u_regfile.pass_done[1]
added   u_regfile.pass_done[2]
added   u_regfile.pass_done[3]
added   u_regfile.pass_done[4]
added   u_regfile.pass_done[5]
added   u_regfile.irq_enable_pass_done

# Read data of PAT_DONE, IRQ_STATUS and IRQ_ENABLE
changed u_regfile.rdata[0]
changed u_regfile.rdata[1]
changed u_regfile.rdata[2]
changed u_regfile.rdata[3]
changed u_regfile.rdata[4]
changed u_regfile.rdata[5]

# Interrupt
changed u_regfile.irq_pending

# ID revision on the AXI read data
changed u_axi.s_axi_rdata[0]
changed u_axi.s_axi_rdata[1]

# The patched netlist reads lanes 4 and 5 where the lane index is 6 or 7, a
# case that the RTL leaves open and the release's netlist answers otherwise.
# The ECO'd netlist must equal the patched netlist register by register.
changed u_regfile.rdata[31]

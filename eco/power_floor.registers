# Registers that the power floor patch adds or changes, by instance name (* matches anything).
# scripts/eco_patch.py fails if a register that computes something new is missing here, or if a
# line matches no new or changed register.

# POWER_MIN and its copy for each buffer
u_residual_bank.power_min*
u_residual_buffer.buffer_power_min*

# Keep bit of the sum being discriminated
u_discriminator.keep*

# Written flags, loaded with the keep bit
u_residual_buffer.flag_q*

# Register read data, which now returns POWER_MIN at 0x02C
u_register_port.u_core.rdata*

# Registers whose logic change 1.1 changes

# Requantizer output data with the clamp
u_requant.out_data[*]

# RELU and its copies
u_regs.relu
u_requant.relu_q
u_requant.rounded_relu_q

# CONTROL write and read decode
u_regs.write_control_q
u_regs.read_select_q[6]

# Read data, whose mux gains CONTROL and the revision
u_regs.s_axi_rdata[*]

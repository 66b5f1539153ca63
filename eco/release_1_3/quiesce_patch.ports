# ------------------------------------------------------------------
# quiesce_patch.ports  patch ports against the release 1.2 netlist
# ------------------------------------------------------------------

# The twin takes spares of the dense grid around the quiesce flop in
# the central channel.
region  100  100  140  140

# port          kind    argument
quiesce_next    dnet    u_regs\.quiesce\$.*
quiesce_n       flop    u_regs\.quiesce\$.*
quiesce_n_held  gate    quiesce_n     u_regs.quiesce
quiesce         raw     quiesce_n     1
differs_n       export
# Both flops compare with quiesce, one cycle apart at most, so they share
# its clock leaf.
clk             clock   like  u_regs\.quiesce\$.*

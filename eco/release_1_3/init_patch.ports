# ------------------------------------------------------------------
# init_patch.ports  patch ports against the release 1.2 netlist
# ------------------------------------------------------------------

# The twin takes spares of the dense grid south of the controller,
# across the fill-bus band, because the side strip beside it holds only
# a group every 21.6 um.
region  0  18  57  50

# The twin's flags and the gates of the first controller's flags take
# the two sparse groups just north of it, because the enable gate lies
# on a path to every directory macro.
place   u_init_twin\.active_q.*   15  72  30  80
place   cone:active_n_gated       15  72  30  80
place   u_init_twin\.done_q.*      0  72  15  80
place   cone:done_n_gated          0  72  15  80
split   u_init_twin\.(active|done)_q.*   12
split   cone:active_n_gated            12
split   cone:done_n_gated              12

# port          kind    argument
row_n[0]        flop    u_init\.row_q\[0\]\$.*
row_n[1]        flop    u_init\.row_q\[1\]\$.*
row_n[2]        flop    u_init\.row_q\[2\]\$.*
row_n[3]        flop    u_init\.row_q\[3\]\$.*
row_n[4]        flop    u_init\.row_q\[4\]\$.*
row_n[5]        flop    u_init\.row_q\[5\]\$.*
row_n[6]        flop    u_init\.row_q\[6\]\$.*
row_n[7]        flop    u_init\.row_q\[7\]\$.*
active_n        flop    u_init\.active_q\$.*
done_n          flop    u_init\.done_q\$.*
twin_check_n    flop    u_replay\.twin_q\$.*
quiesce_differs_n  import  differs_n
active_n_gated  gate    active_n      u_init.          via  rebuffer5308
done_n_gated    gate    done_n        u_init.          buffer
done_n_any      gate    done_n        u_init.          only  u_regs.
active          raw     active_n      1
twin_cause_n    gate    twin_check_n  u_replay.twin_q
rst_n           reset   u_rst_and     1
clk             clock

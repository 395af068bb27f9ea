# ECO c mutants for make setup-mutants, in both revisions
# id|file in the revision's RTL|text|replacement|what it breaks
# Several substitutions in one mutant are joined by ' @@ ', and \n stands for a line break.
# Mutants 4, 5 and 23 write the same pointers and member bits at the ports, and only the setup
# watch's cycle rule inside the slice tells them from the design.
0|mrb_ingress.sv|||none, the patched design as it is
1|mrb_ingress.sv|&& !group_nonempty[setup_one_group[GROUP_BITS-1:0]];|&& group_nonempty[setup_one_group[GROUP_BITS-1:0]];|second test inverted
2|mrb_ingress.sv|&& !group_nonempty[setup_one_group[GROUP_BITS-1:0]];|&& !1'b0;|flag stuck at 0, no second test as in release 1.1
3|mrb_ingress.sv|&& !group_nonempty[setup_one_group[GROUP_BITS-1:0]];|&& !1'b1;|flag stuck at 1, no port setup after an enabled group's write
4|mrb_ingress.sv|port_setup_valid <= setup_one_valid &&|port_setup_valid <= !setup_one_valid &&|setup valid inverted
5|mrb_ingress.sv|port_setup_valid <= setup_one_valid &&|port_setup_valid <= 1'b1 &&|setup valid stuck at 1
6|mrb_ingress.sv|port_setup_valid <= setup_one_valid &&|port_setup_valid <= 1'b0 &&|setup valid stuck at 0
7|mrb_ingress.sv|!group_nonempty[setup_one_group[GROUP_BITS-1:0]];|!group_nonempty[setup_one_group[GROUP_BITS-1:0] ^ 5'd1];|group bit 0 of the flag's pick inverted
8|mrb_ingress.sv|!group_nonempty[setup_one_group[GROUP_BITS-1:0]];|!group_nonempty[setup_one_group[GROUP_BITS-1:0] ^ 5'd2];|group bit 1 of the flag's pick inverted
9|mrb_ingress.sv|!group_nonempty[setup_one_group[GROUP_BITS-1:0]];|!group_nonempty[setup_one_group[GROUP_BITS-1:0] ^ 5'd4];|group bit 2 of the flag's pick inverted
10|mrb_ingress.sv|!group_nonempty[setup_one_group[GROUP_BITS-1:0]];|!group_nonempty[setup_one_group[GROUP_BITS-1:0] ^ 5'd8];|group bit 3 of the flag's pick inverted
11|mrb_ingress.sv|!group_nonempty[setup_one_group[GROUP_BITS-1:0]];|!group_nonempty[setup_one_group[GROUP_BITS-1:0] ^ 5'd16];|group bit 4 of the flag's pick inverted
12|mrb_ingress.sv|!group_nonempty[setup_one_group[GROUP_BITS-1:0]];|!group_nonempty[setup_one_group[GROUP_BITS-1:0] & ~5'd1];|group bit 0 of the flag's pick stuck at 0
13|mrb_ingress.sv|!group_nonempty[setup_one_group[GROUP_BITS-1:0]];|!group_nonempty[setup_one_group[GROUP_BITS-1:0] & ~5'd2];|group bit 1 of the flag's pick stuck at 0
14|mrb_ingress.sv|!group_nonempty[setup_one_group[GROUP_BITS-1:0]];|!group_nonempty[setup_one_group[GROUP_BITS-1:0] & ~5'd4];|group bit 2 of the flag's pick stuck at 0
15|mrb_ingress.sv|!group_nonempty[setup_one_group[GROUP_BITS-1:0]];|!group_nonempty[setup_one_group[GROUP_BITS-1:0] & ~5'd8];|group bit 3 of the flag's pick stuck at 0
16|mrb_ingress.sv|!group_nonempty[setup_one_group[GROUP_BITS-1:0]];|!group_nonempty[setup_one_group[GROUP_BITS-1:0] & ~5'd16];|group bit 4 of the flag's pick stuck at 0
17|mrb_ingress.sv|!group_nonempty[setup_one_group[GROUP_BITS-1:0]];|!group_nonempty[{setup_one_group[4:1], 1'b1}];|group bit 0 of the flag's pick stuck at 1
18|mrb_ingress.sv|!group_nonempty[setup_one_group[GROUP_BITS-1:0]];|!group_nonempty[{setup_one_group[4:2], 1'b1, setup_one_group[0]}];|group bit 1 of the flag's pick stuck at 1
19|mrb_ingress.sv|!group_nonempty[setup_one_group[GROUP_BITS-1:0]];|!group_nonempty[{setup_one_group[4:3], 1'b1, setup_one_group[1:0]}];|group bit 2 of the flag's pick stuck at 1
20|mrb_ingress.sv|!group_nonempty[setup_one_group[GROUP_BITS-1:0]];|!group_nonempty[{setup_one_group[4], 1'b1, setup_one_group[2:0]}];|group bit 3 of the flag's pick stuck at 1
21|mrb_ingress.sv|!group_nonempty[setup_one_group[GROUP_BITS-1:0]];|!group_nonempty[{1'b1, setup_one_group[3:0]}];|group bit 4 of the flag's pick stuck at 1
22|mrb_ingress.sv|  // setup: take the next cell at a first enable, then set the engines' pointers to the tail @@ !group_nonempty[setup_one_group[GROUP_BITS-1:0]];|  logic nonempty_early;\n  always_ff @(posedge clk) nonempty_early <= group_nonempty[setup_group[GROUP_BITS-1:0]];\n\n  // setup: take the next cell at a first enable, then set the engines' pointers to the tail @@ !nonempty_early;|compare one cycle early, with the flag of the commit cycle
23|mrb_ingress.sv|  // setup: take the next cell at a first enable, then set the engines' pointers to the tail @@ port_setup_valid <= 1'b0; @@ port_setup_valid <= setup_one_valid && !group_nonempty[setup_one_group[GROUP_BITS-1:0]];|  logic port_setup_late;\n  assign port_setup_valid = port_setup_late && !group_nonempty[port_setup_group[GROUP_BITS-1:0]];\n\n  // setup: take the next cell at a first enable, then set the engines' pointers to the tail @@ port_setup_late <= 1'b0; @@ port_setup_late <= setup_one_valid;|compare one cycle late, with the flag of S2

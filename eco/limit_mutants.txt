# ECO b mutants for make revb-mutants
# id|file in build/revb/rtl|text|replacement|what it breaks
0|mrb_ingress.sv|||none, the patched design as it is
1|mrb_ingress.sv|group_retained[g] <= LENGTH_BITS'({limit_copy, 7'd0})|group_retained[g] < LENGTH_BITS'({limit_copy, 7'd0})|drop at exactly LIMIT x 128
2|mrb_ingress.sv|limit_copy <= retention_limit;|limit_copy <= 4'd15;|LIMIT writes never reach the compare
3|mrb_ingress.sv|match_enable[g] <= group_enable[g] && group_retained[g] <= LENGTH_BITS'({limit_copy, 7'd0});|match_enable[g] <= group_enable[g];|no limit at all
4|mrb_ingress.sv|LENGTH_BITS'({limit_copy, 7'd0})|LENGTH_BITS'({limit_copy, 7'd1})|threshold one cell high
5|mrb_ingress.sv|hit[g] = match_enable[g] &&|hit[g] = (group_enable[g] && group_retained[g] <= LENGTH_BITS'({limit_copy, 7'd0})) &&|length and LIMIT one cycle younger
6|mrb_ingress.sv|LENGTH_BITS'({limit_copy, 7'd0})|LENGTH_BITS'({retention_limit, 7'd0})|LIMIT of cycle m - 1
7|mrb_ingress.sv|hit[g] = match_enable[g] &&|hit[g] = group_enable[g] &&|revision A's match
8|mrb_regs.sv|retention_limit <= write_data[7:4];|retention_limit <= write_data[6:3];|LIMIT taken from the wrong bits
9|mrb_regs.sv|{retention_limit, 3'd0, slice_enable}|{4'd0, 3'd0, slice_enable}|LIMIT reads back as 0

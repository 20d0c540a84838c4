# A plain flop wired like a spare, tied and open, but named otherwise
/ spare_1_DFF_0 (/i\
 DFFHQNx1_ASAP7_75t_R eco_fix_reg (.CLK(clk), .D(spare_1_tielo));

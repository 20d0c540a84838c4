# A fix takes spare flop 2 into use: its QN drives the group's spare buffer
/^ *wire spare_2_tielo;/a\
 wire spare_2_fix;
/ spare_2_DFF_0 (/,/;/s/\.D(spare_2_tielo))/.D(spare_2_tielo), .QN(spare_2_fix))/
/ spare_2_BUF_0 (/s/\.A(spare_2_tielo)/.A(spare_2_fix)/

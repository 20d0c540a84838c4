# A fix takes spare flop 3 into use: its D comes from the group's spare inverter
/^ *wire spare_3_tielo;/a\
 wire spare_3_fix;
/ spare_3_INV_0 (/s/\.A(spare_3_tielo))/.A(spare_3_tielo), .Y(spare_3_fix))/
/ spare_3_DFF_0 (/,/;/s/\.D(spare_3_tielo)/.D(spare_3_fix)/

# Trunk wires of the release 1.4 metal ECO
#
# Each block names a net, then the wire statements that leave it and the ones that join it, as the DEF writes them
# (units of 1 nm). Every other net, the supply grid included, keeps its wires. Each net had a met5 step of 1.6 um
# width at the east end of a power grid channel strap (x 1,285.83 um for the context channel straps of ribs 1 and 2,
# x 2,755.83 um for the survivor channel's VPWR strap), where the trunk's 3.2 um spacing left no room. The new route
# keeps the trunk on the track that already clears the strap and joins the met4 riser further east.

# Rib 1, context channel mouth: run on at y 586.5 to the existing met4 riser at x 1,312.38
net clk_core_tap_1433_634_23_net
remove NEW met5 TAPER ( 1288460 596700 ) ( 1290630 * )
remove NEW met5 ( 1290630 596700 ) ( 1312380 * )
remove NEW met4 ( 1288460 586500 ) ( * 596700 )
remove NEW met4 TAPER ( 1288460 596700 ) M4M5_PR
remove NEW met4 ( 1288460 586500 ) M4M5_PR
remove NEW met5 ( 1270980 586500 ) ( 1288460 * )
add NEW met5 ( 1270980 586500 ) ( 1312380 * )
add NEW met4 ( 1312380 586500 ) M4M5_PR

# Rib 2, context channel mouth: step down 3.2 um further east, between the met4 signals at x 1,290.3 and 1,293.1
net clk_core_head47_second_net
remove NEW met5 TAPER ( 1288460 1096500 ) ( 1290625 * )
remove NEW met5 ( 1290625 1096500 ) ( 1311460 * )
remove NEW met5 ( 1239700 1103300 ) ( 1288460 * )
remove NEW met4 ( 1288460 1096500 ) ( * 1103300 )
remove NEW met4 ( 1288460 1103300 ) M4M5_PR
remove NEW met4 TAPER ( 1288460 1096500 ) M4M5_PR
add NEW met5 ( 1239700 1103300 ) ( 1291680 * )
add NEW met5 ( 1291680 1096500 ) ( 1311460 * )
add NEW met4 ( 1291680 1096500 ) ( * 1103300 )
add NEW met4 ( 1291680 1103300 ) M4M5_PR
add NEW met4 ( 1291680 1096500 ) M4M5_PR

# Survivor channel mouth: run on at y 858.5 to the existing met4 riser at x 2,777.02
net clk_core_tap_2762_634_50_net
remove NEW met5 TAPER ( 2758620 865300 ) ( 2760625 * )
remove NEW met5 ( 2760625 865300 ) ( 2777020 * )
remove NEW met5 ( 2680420 858500 ) ( 2758620 * )
remove NEW met4 ( 2758620 858500 ) ( * 865300 )
remove NEW met4 ( 2777020 635460 ) ( * 865300 )
remove NEW met4 ( 2777020 865300 ) M4M5_PR
remove NEW met4 TAPER ( 2758620 865300 ) M4M5_PR
remove NEW met4 ( 2758620 858500 ) M4M5_PR
add NEW met5 ( 2680420 858500 ) ( 2777020 * )
add NEW met4 ( 2777020 635460 ) ( * 858500 )
add NEW met4 ( 2777020 858500 ) M4M5_PR

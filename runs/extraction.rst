Extraction of the flow against sign-off's
=========================================

Up to release 1.1 the flow timed its routed wires with three extractions, none of them sign-off's. The balance trials
of the clock tree stage and the routing stage used the layout tool's own extractor with the flow platform's pattern
rules (rcx_patterns.rules). The ECO stage used the same extractor with the kit's calibre rules. Sign-off extracts the
final DEF in OpenROAD (OpenRCX) with the kit's calibre max rules at the aged slow corner and min rules at the fast
one, after setting the cut resistances per cut (mcon 9.3, via 4.5, via2 3.41, via3 3.41, via4 0.38 ohm). The skew
that the flow balanced therefore was not the skew that sign-off measured: on release 1.1 the ECO's extraction read
0.563 ns where sign-off's parasitics read 0.675 ns.

Since commit 202a7cb every stage that judges routed timing (both balance rounds, the routing stage, the ECO and its
later rounds) writes the layout as DEF and extracts it as sign-off does, in an OpenROAD process per corner
(flow/extract.tcl, called from flow/extraction.tcl), and reads the two SPEF files back. The hand-off SPEF files come
from the same script. No stage reads what the sign-off command writes.

Comparison on release 1.1
-------------------------

All extractions below are of one layout, the ECO DEF of release 1.1 (run flow6), which sign-off extracted in its
release recording run. Each SPEF was compared with sign-off's ss_100C_1v60_aged.spef net by net (total capacitance on
the ``*D_NET`` line, sum of the ``*RES`` entries), and each was read by the own skew check in the layout tool's timer,
whose arrivals at every register and SRAM clock pin were compared pin by pin with the check's arrivals on sign-off's
parasitics.

==========================================  ==========  =============  ===================  =====================  ========  =========
Extraction of release 1.1's layout          Total C     Clock nets C   Clock nets over 2%   Clock pin arrival      Skew      Insertion
                                                                       in C (of 2,551)      against sign-off       read      read
==========================================  ==========  =============  ===================  =====================  ========  =========
Sign-off's parasitics                       1,134.3 pF  67.88 pF       n/a                  n/a                    0.675 ns  4.305 ns
ECO 1.1: layout tool, calibre max           1,248.5 pF  84.95 pF       2,539                +87 to +389 ps         0.563 ns  4.555 ns
Balance and routing 1.1: layout tool,       1,162.9 pF  72.60 pF       2,446                -232 to +51 ps         0.586 ns  4.242 ns
pattern rules
Same layout tool extraction from the DEF    1,248.4 pF  n/a            2,539                n/a                    n/a       n/a
instead of the database
OpenROAD, calibre max, no cut resistance    1,134.3 pF  67.88 pF       0                    n/a                    n/a       n/a
Flow 1.2: OpenROAD, calibre max, kit's      1,134.3 pF  67.88 pF       0                    -0.3 to +2.5 ps        0.676 ns  4.307 ns
cut resistances
==========================================  ==========  =============  ===================  =====================  ========  =========

The flow's 1.2 extraction equals sign-off's in every net's capacitance and resistance (no net differs), at max RC and
at min RC (927.1 pF both). The 2.5 ps that remain at the clock pins come from the timer: the layout tool's timer and
OpenSTA differ by that much on the same SPEF file, so the balance, which times in the layout tool, sees sign-off's
arrivals within 2.5 ps.

Causes
------

The extractor. The layout tool's extractor is an engine of its own. With the same calibre rules it read 10% more
capacitance in total and 25% more on the clock nets. The excess is largest on short clock nets between the cells of a
head (about 2.5 fF more on a net of 1 fF, 304% on clk_core_head113_first_net), and up to twice the capacitance on
some data nets (u_crossbar._0482_, 39.0 fF against 17.5 fF). It read the same totals from its database and from the DEF that sign-off
reads (no net differs by more than rounding), so the shapes in the database (obstructions, patches, pin shapes and
wide wires) are not a cause. OpenROAD's extractor, given the same DEF and rules, matches sign-off's capacitance exactly.

The rules. The pattern rules of the balance trials and the routing stage read 7% more capacitance on the clock nets
and 42% less resistance than the calibre max rules, and their error varied from net to net. The arrivals they gave were
off by -232 to +51 ps, so the balance filled the wrong heads: context bank 3's clk0 pin read 3.655 ns there, close to
the bulk, and 3.630 ns with sign-off's parasitics.

The cut resistances. The technology LEF gives the cut layers no resistance. The flow's database carried the flow
platform's values (mcon 9.25, via 4.5, via2 3.37, via3 0.377 and via4 0.0058 ohm), ten and sixty-five times below the
kit's values on via3 and via4, which every met4 and met5 trunk net crosses. OpenROAD's extraction without cut
resistances read up to 44% less resistance on trunk nets (clk_core_rib3_west_3_net, 65 against 117 ohm in the ECO's
extraction). The flow now sets the kit's values before each extraction.

The corner index was 0 in every extraction, as in sign-off's, and was not a cause.

Nets with the largest difference
--------------------------------

The twenty clock nets and twenty data nets with the largest relative difference in capacitance or resistance,
ECO 1.1 extraction against sign-off's (fF and ohm, flow / sign-off). Every one of them agrees exactly with the flow's
1.2 extraction.

.. code-block:: text

   clock nets                                               C fF          dC      R ohm         dR
   clk_core_head113_first_net                               3.3/   0.8  +304%   35.2/  43.4   -19%
   clk_core_head269_chain489_1_net                          3.7/   1.0  +272%   26.1/  34.9   -25%
   clk_core_head50_first_net                                4.4/   1.2  +263%   35.2/  43.7   -19%
   clk_core_head71_first_net                                2.6/   0.8  +216%   35.2/  43.7   -19%
   clk_core_head73_first_net                                4.6/   1.5  +200%   35.5/  44.2   -20%
   clk_core_head117_chain131_1_net                          4.0/   1.4  +191%   35.4/  44.4   -20%
   clk_core_head213_chain446_1_net                          4.9/   1.7  +181%   26.7/  36.1   -26%
   clk_core_head88_chain105_1_net                           5.6/   2.0  +179%   36.0/  45.1   -20%
   clk_core_head271_gated                                   5.4/   1.9  +176%   35.4/  44.1   -20%
   clk_core_head101_chain111_1_net                          5.6/   2.1  +173%   35.4/  44.5   -20%
   clk_core_head118_chain132_1_net                          6.2/   2.3  +167%   35.5/  44.4   -20%
   clk_core_head256_chain478_1_net                          5.0/   1.9  +165%   26.1/  34.9   -25%
   clk_core_head186_chain196_1_net                          5.2/   2.0  +159%   26.2/  34.8   -25%
   clk_core_head280_gated                                   6.8/   2.6  +158%   35.4/  44.1   -20%
   clk_core_head234_gated                                   6.2/   2.5  +154%   35.5/  44.2   -20%
   clk_core_head233_chain462_1_net                          4.9/   1.9  +152%   26.2/  35.0   -25%
   clk_core_head106_chain116_1_net                          6.2/   2.5  +151%   35.5/  44.3   -20%
   clk_core_head20_chain32_2_net                            6.9/   2.8  +149%   36.0/  45.3   -21%
   clk_core_head104_chain114_1_net                          5.9/   2.4  +148%   36.9/  46.7   -21%
   clk_core_head294_gated                                   6.3/   2.5  +147%   35.7/  44.5   -20%

   data nets (over 5 fF)                                    C fF          dC      R ohm         dR
   u_crossbar._0482_                                       39.0/  17.5  +123%   90.8/  98.8    -8%
   g_lane[0]...u_frontend.u_carrier_delay.stage[0][79]     14.2/   7.0  +104%  127.0/ 131.0    -3%
   g_lane[0].g_present.u_lane.u_decision._1380_            10.6/   5.6   +90%   51.7/  59.6   -13%
   g_lane[0].g_present.u_lane.u_decision._0498_            10.3/   5.6   +84%   95.2/  97.9    -3%
   g_lane[0].g_present.u_lane.u_frontend._0382_            14.6/   8.2   +78%  111.7/ 115.2    -3%
   g_lane[1].g_present.u_lane.u_viterbi._0478_             11.1/   6.3   +76%   59.3/  61.7    -4%
   g_lane[0]...u_frontend.u_correlator._1003_              19.0/  10.9   +73%  164.7/ 168.3    -2%
   u_config.restart_all                                    17.4/  10.3   +69%  107.6/ 111.9    -4%
   g_lane[2].g_present.u_lane._0390_                        9.9/   5.9   +69%  120.5/ 123.7    -3%
   g_lane[3].g_present.u_lane._0639_                       15.5/   9.7   +61%  192.6/ 198.8    -3%
   g_lane[2].g_present.u_lane.u_trellis._0918_             21.4/  13.4   +60%   85.6/  94.2    -9%
   g_lane[1].g_present.u_lane._0703_                       16.3/  10.3   +59%  126.4/ 136.7    -7%
   g_lane[3]...u_frontend.carrier_error_in[4]              10.3/   6.5   +59%  138.3/ 144.0    -4%
   g_lane[0]...u_frontend.u_timing_loop.product[17]        13.1/   8.2   +59%  110.9/ 114.0    -3%
   g_lane[2].g_present.u_lane.u_frontend._0708_            13.3/   8.4   +57%  138.8/ 145.3    -4%
   net8228                                                 26.0/  16.5   +57%  237.9/ 252.2    -6%
   net655                                                  13.9/   8.8   +57%   90.5/  93.4    -3%
   g_lane[3].g_present.u_lane._0691_                        9.9/   6.3   +57%  160.2/ 166.5    -4%
   net30099                                                39.5/  25.5   +55%  480.0/ 489.8    -2%
   _0083_                                                  15.9/  10.3   +55%  129.9/ 135.0    -4%

The pattern rules' list is headed by the same short head nets (clk_core_head113_first_net +226% in capacitance, -42%
in resistance), every one of them with 35 to 43% less resistance than sign-off's.

Commands
--------

The comparison is a measurement for this record and is not part of make or CI. Each SPEF of release 1.1's layout
was made in a session of its own from the ECO DEF (``$R`` is the release run's build folder, ``$PNR_RUN`` and
``$EXTRACT_RUN`` are the commands of tools/tools.mk):

.. code-block:: text

   # layout tool's extractor, from its database and from the DEF
   read_db $R/eco/eco.odb                      # or read_lef (the five LEFs sign-off reads) and read_def
   define_process_corner -ext_model_index 0 X
   extract_parasitics -ext_model_file $PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
   write_spef a.spef                           # rcx_patterns.rules of the flow platform for the pattern rules

   # the flow's 1.2 extraction, max and min
   EXTRACT_DEF=$R/eco/niltava_demod.def EXTRACT_RC=max EXTRACT_SPEF=f_max.spef $EXTRACT_RUN flow/extract.tcl

   # arrivals at every clock pin, in the layout tool's timer, on each SPEF
   CHECK_DB=$R/eco/niltava_demod.def CHECK_SPEF=f_max.spef CHECK_DIR=skew_f LIB_DIR=$R/lib $PNR_RUN checks/clock_skew.tcl

The net-by-net comparison read each SPEF's name map, took the capacitance from each ``*D_NET`` line and summed the
resistors of its ``*RES`` section, and the pin-by-pin comparison joined the two clock_skew.rpt files on the pin name.

Release 1.2
-----------

On the release 1.2 layout (commit 81a0d2f, run rel12) the ECO's own SPEF files equal the sign-off run's in every net:
1,129.274 pF at max RC and 923.350 pF at min RC in both, and none of the 2,972 clock nets differs in capacitance or
resistance. The own skew check read the same arrivals on both in OpenSTA (0.0 ps at every register and SRAM clock
pin), and the layout tool's timer on the flow's SPEF read them 0.8 to 3.2 ps later (4.458 against 4.456 ns of
insertion, 0.560 ns of skew on both). The ECO read +0.289 ns of setup and +0.084 ns of hold, within 1 ps of sign-off's slack
check (+0.290 and +0.084 ns).

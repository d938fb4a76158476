Clock tree of release 1.7
=========================

Release 1.7's RTL (commits b22ba74 and fa7f9c0, the 100 kbaud timing loop) gives a new netlist (101,974 cells after
synthesis against release 1.6's 101,812), so the layout was built anew with release 1.6's flow. Three layouts share
one placement, that of a CI rehearsal of commit 5dcbc9e (c17a). Figures are the flow's own, at the aged slow corner for
setup and slew and the fast corner for hold, after the ECO stage.

c17a: the clk_pkt feed round the output column
----------------------------------------------

The clock slew check failed at every mode of the aged slow corner::

    clock_slew: over: 0.449 ns at clk_pkt_tap/A (buffer)
    clock_slew: over: 0.433 ns at clk_pkt_pin_buffer/X (buffer)

clk_pkt's tap is placed at the middle of its 172 sinks, which on this placement fell on the reorder buffer, so it was
legalized to the row just north of that SRAM, at (3,025, 1,556) um. The pin buffer stands at the south edge at x
3,103 um, below the output column, whose SRAMs block met4. Its net ran north to the survivor bank, east into the channel
between the column and the die edge, up that channel and back west over the reorder buffer, about 2,000 um on one
clkbuf_16. On release 1.6's placement the same net passed, and on the layout of commit d9a6995, whose netlist differs
from this one by the quiet-ask term, the ECO stage read 0.327 ns worst on the tree's pins, so the fault follows the
placement of the sinks.

c17b: one repeater
------------------

A repeater halfway up the channel east of the output column (3,341, 726 um) split the feed. The feed's nets passed, but
the tap's own net, which reached the top buffers on both sides of the reorder buffer (one at x 3,353 um in the east
channel), read 0.370 ns at the tap's output and its three loads, so the load of that net and not its far end set the
slew.

c17c: repeaters at most 700 um apart, east buffers on the last repeater
-----------------------------------------------------------------------

The feed runs through repeaters at most a rib driver's reach (700 um) apart along its path up the east channel (two
here, at y 436 and 1,093 um), and a top buffer east of the column hangs on the last repeater, which passes it on the
way up, so the tap drives only the two top buffers west and north of the SRAM. The balance equalizes the branches as
before.

===================================  ===============  ===============  ===============
Figure (flow's parasitics)           c17a             c17b             c17c
===================================  ===============  ===============  ===============
Setup, clk_core                      +0.632 ns        +0.622 ns        +0.493 ns
Hold                                 +0.055 ns        +0.069 ns        +0.070 ns
Worst slew on the tree's pins        0.448 ns         0.372 ns         0.310 ns
clk_core arrivals spread (ECO)       0.436 ns         0.435 ns         0.535 ns
Clock slew check, aged slow, func    0.449 ns, fail   0.371 ns, fail   0.310 ns, pass
Skew check, clk_core                 not run          not run          0.535 ns at 4.232 ns
Skew check, clk_pkt                  not run          not run          0.223 ns at 2.758 ns
Trunk spacing warnings (router)      141              not read         116
===================================  ===============  ===============  ===============

c17c is commit 4c865d5, whose recording run signoff_release_1_7.rst holds. The router's count of places inside a trunk
net's doubled spacing follows the tree's routing, as trunk_spacing_1_6.rst found (16 on release 1.6's layout), and no
check holds it to a limit.

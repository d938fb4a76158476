Run records
===========

Each run that decided something has a record here. Figures are at the aged slow corner for setup and the fast corner for
hold, with ideal clocks before the clock tree. Overflow is the global router's estimate taken after placement.

===========  ==============  ==========  =====  ===========  ==================  =====  ===============  =========================
Run          Stage reached   WNS (ns)    TNS    Hold (ns)    Overflow            DRC    Area             Record
===========  ==============  ==========  =====  ===========  ==================  =====  ===============  =========================
trial        synthesis       n/a         n/a    n/a          n/a                 n/a    3.753 mm2        trial_synthesis.rst
real1        placement       +0.608 (1)  0      +0.176 (1)   23,404 (3.0%)       n/a    6.74 mm2 die     placement.rst
real6        placement       +0.323 (1)  0      +0.151 (1)   25,533 (3.4%)       n/a    6.82 mm2 die     placement.rst
real8        placement       n/a         0      n/a          5,038 (0.6%)        n/a    6.82 mm2 die     placement.rst
real11       placement       +0.573      0      +0.113       6,986 (0.9%)        n/a    6.82 mm2 die     placement.rst
real12       placement       n/a         n/a    n/a          7,143 (0.9%)        n/a    6.82 mm2 die     placement.rst
===========  ==============  ==========  =====  ===========  ==================  =====  ===============  =========================

(1) These runs took the first path that the report returned, often a reset recovery path, so their slack figures are not
comparable with real11. No run has reached the clock tree, routing or a DRC count yet.

The mutant check's results are in mutants.rst.

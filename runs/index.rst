Hesdin-SCE runs
===============

Each row is one run of the flow on the full design. Timing is at SS (0.63 V, 100 C) in func mode with 5% OCV and 25 ps of setup uncertainty, from the flow's own report. Clocks are ideal until the clock tree stage. A dash means the run did not reach that figure. The records beside this table give the cause and the fix for each run that decided something.

====  ===========================  ================  ========  =========  ========  ========  =====  ===========  =============================
Run   RTL and flow                 Stage reached     WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Area (um2)   Record
====  ===========================  ================  ========  =========  ========  ========  =====  ===========  =============================
1     first full RTL, 82046d9 -    synthesis         -         -          -         -         -      20,028       first_synthesis.rst
2     as run 1                     detailed place    -98.8     -10,092    -         -         -      21,571       first_placement.rst
3     RTL of 82046d9               detailed place    -1.2      -1.6       -         -         -      21,115       first_placement.rst
4     as run 3, R1 fences          detailed place    0.0       0.0        +12.5     -         -      21,244       first_placement.rst
5     run 4, stitched, trees       global route      -5.5      -9.7       -         0         -      -            first_back_end.rst
6     run 5, balanced trees        global route      -8.6      -9.2       +9.5      0         -      21,690       first_back_end.rst
7     run 6, routed, no ECO        GDS               -9.4      -9.4       -5.7      0         0      21,536       full_pass.rst
8     clean rebuild, 7f243cd       GDS, sign-off     -27.7     -297       -1.7      0         0      21,742       full_pass.rst
9     RTL of 80161e2, df5ca02      GDS, sign-off     +6.9      0          +5.1      0         0      21,719       full_pass.rst
10    run 9's RTL, new trees       global route      -1.6      -1.6       +9.8      0         -      21,900       closure.rst
11    clean rebuild, 3484d32       GDS, sign-off     +10.6     0          +0.2      0         0      21,715       closure.rst
12    clean rebuild, 337060b       GDS, sign-off     +21.4     0          +9.1      0         9      21,731       closure.rst
13    clean rebuild, fef4464       GDS, sign-off     +16.9     0          +9.1      0         0      21,733       closure.rst
14    clean rebuild, 41e90a3       GDS, sign-off     +21.9     0          +10.7     0         0      22,084       closure.rst
15    release 1.1, f8344f0         GDS, release      +21.9     0          +10.7     0         0      22,084       closure.rst
16    in-place index, 31966fa      global route      -82.2     -6,370     -         -         -      -            coefficient_index.rst
17    clean rebuild, ECO 1796e9d   GDS, sign-off     +21.9     0          +10.7     0         0      22,084       coefficient_index.rst
====  ===========================  ================  ========  =========  ========  ========  =====  ===========  =============================

Area is the standard cells and the eight SRAMs (11,236 um2). Run 1's RTL was a snapshot taken during integration, before the lane and fold-buffer savings that landed in 82046d9. Hold is the worst hold slack at SS with ideal clocks in runs 1 to 4, which says little before the tree is built, and the worst over SS and FF with the built trees from run 5 on. Runs 7 to 9, 11 to 15 and 17 give the whole sign-off's figures, extracted from the final layout, with the DRC count of the sign-off's deck. Run 16 was stopped during global route's hold repair, and its figures are those of that stage's setup repair as it ended.

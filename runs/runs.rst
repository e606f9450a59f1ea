.. ----------------------------------------------------------------------------
.. runs.rst  Table of implementation runs
.. ----------------------------------------------------------------------------

==========
Runs
==========

Each run of the flow that decided something is listed below, with its commit,
the last stage it reached and its figures. Setup is at the slow corner in
``func``, hold at the fast corner. Clocks are ideal before the clock tree.

=====  =========  =========  =======  ==========  ===========  ===========  ===========  =========  =============  =================
Run    Commit     Fingers    Stage    WNS (ns)    TNS (ns)     Hold (ns)    Overflow     DRC        Cells          Cell area (um2)
=====  =========  =========  =======  ==========  ===========  ===========  ===========  =========  =============  =================
R01    7adc4ef    12         7_dpl    -0.784      -1.526       +0.051       0 (trial)    not run    66,709         1,000,798
R02    c8e6113    8          7_dpl    +0.003      0.000        +0.051       0 (trial)    not run    51,946         778,109
R03    f441658    8          7_dpl    +0.003      0.000        +0.050       0 (trial)    not run    52,377         782,377
R04    b470c63    8          7_dpl    0.000       0.000        +0.048       0 (trial)    not run    49,190         758,274
R05    b470c63    8          8_cts    -1.018      -1217.141    +0.037       0 (grt)      not run    not counted    not counted
R06    628fb84    8          8_cts    -0.004      -0.005       -0.109       not run      not run    not counted    not counted
R07    20fe0bd    8          10_drt   -2.785      not taken    -0.026       0 (grt)      5 shorts   not counted    not counted
R08    19687ba    8          9_grt    -0.614      -84.496      +0.040       0 (grt)      not run    48,928         755,105
R09    04daa8e    8          signoff  -2.018      -145.7       +0.028       0 (grt)      0          49,088         848,488
R10    43704f8    8          signoff  -0.894      -15.9        -0.115       0 (grt)      0          50,064         886,111
R11    f7d9f03    8          signoff  -0.913      -10.1        +0.043       0 (grt)      0          50,064         896,192
C1     09528ec    8          9_grt    -1.352      -274.4       -0.048       0 (grt)      not run    50,064         not counted
E1     R11 ECO    8          10_eco   +0.024      0.000        +0.041       not run      pending    50,064         not counted
R12    09528ec    8          signoff  +0.166      0.000        +0.056       0 (grt)      9,574 rt   51,219         not counted
R12b   8f7204d    8          routing  -0.066      -0.118       +0.029       0 (grt)      0 rt       51,219         not counted
R13    b3970c4    8          9_grt    -0.806      -229.4       -0.009       0 (grt)      not run    not counted    not counted
R14    5d31faf    8          signoff  +0.165      0.000        +0.043       0 (grt)      0          55,483         892,215
R14b   11058ea    8          signoff  +0.137      0.000        +0.043       0 (grt)      0          55,503         892,509
R15    bf3f756    8          signoff  +0.084      0.000        +0.042       0 (grt)      0          55,505         892,552
C2     415bc0c    8          9_grt    -0.698      -193.4       +0.031       0 (grt)      not run    not counted    not counted
R16    1b57e41    8          9_grt    -1.343      -202.8       +0.035       0 (grt)      not run    not counted    not counted
R17    5838009    8          signoff  +0.186      0.000        +0.040       0 (grt)      0          55,152         896,865
R17c   114474c    8          signoff  +0.168      0.000        +0.035       0 (grt)      0          55,156         896,969
R18    2a37577    8          9_grt    +0.388      0.000        +0.040       not run      not run    not counted    not counted
R19    cba831a    8          9_grt    -0.095      -0.398       +0.038       not run      not run    not counted    not counted
R20    180a30d    8          signoff  +0.031      0.000        +0.035       0 (grt)      0          57,859         942,862
R21    6dcdd17    8          signoff  +0.073      0.000        +0.036       0 (grt)      0          57,856         942,833
R22    5b7391b    8          views    +0.054      0.000        +0.040       0 (grt)      0          57,843         942,726
R23    79c1497    8          signoff  +0.054      0.000        +0.037       0 (grt)      0          57,843         942,726
R24a   79c1497    8          7_dpl    -2.814      -264.907     +0.044       not run      not run    46,821         808,863
R24b   79c1497    8          7_dpl    -1.807      -102.725     +0.045       not run      not run    46,970         809,202
R25    b740bf8    8          gds      +0.054      0.000        +0.040       0 (grt)      0          57,843         942,726
R26    b30ead3    8          8_cts    -0.110      -0.245       +0.040       not run      not run    not counted    not counted
R26b   3e8fc67    8          10_eco2  +0.082      0.000        +0.029       0 (grt)      0          55,673         900,209
R28    33a0907    8          signoff  +0.054      0.000        +0.037       0 (grt)      0          57,843         942,726
R29    e1f02fb    8          7_dpl    -3.229      -272.799     +0.050       not run      not run    not counted    814,898
R30    e1f02fb    8          7_dpl    -1.888      -213.1       not run      not run      not run    not counted    not counted
R31    f74e266    8          signoff  +0.054      0.000        +0.037       0 (grt)      0          57,843         942,726
R32    69aff77    8          views    +0.082      0.000        +0.029       0 (grt)      0          55,673         900,209
R33    13a2c65    8          signoff  +0.082      0.000        +0.035       0 (grt)      0          55,673         907,231
R34    97b3f7c    8          signoff  +0.087      0.000        +0.033       0 (grt)      0          55,670         907,167
R35    1576bcc    8          signoff  +0.087      0.000        +0.033       0 (grt)      0          55,670         907,167
G4     R35 files  8          7_dpl    -1.460      -3.097       +0.059       2 (7_dpl)    not run    49,612         not counted
C4     814492f    8          8_cts    +0.179      0.000        +0.040       not run      not run    not counted    not counted
C5     52c7d78    8          9_grt    -1.268      -309.0       -0.334       0 (grt)      not run    not counted    not counted
R36    88c57fe    8          10_drt   -1.761      -224.3       -0.295       0 (grt)      0          not counted    not counted
C6     550a0f5    8          9_grt    -3.606      -782.7       -3.965       0 (grt)      not run    not counted    not counted
C7     049745f    8          9_grt    -3.069      -579.6       -2.500       0 (grt)      not run    not counted    not counted
C8     8dacae9    8          9_grt    -2.200      -636.3       -0.270       0 (grt)      not run    not counted    not counted
R37    8a16013    8          10_drt   -0.973      -61.2        -0.240       0 (grt)      0          not counted    not counted
C9     a05a87f    8          8_cts    stopped     not run      not run      not run      not run    not counted    not counted
C10    a05a87f    8          9_grt    -2.850      -639.9       -3.077       0 (grt)      not run    not counted    not counted
R38    095e09a    8          10_drt   -0.973      -61.2        -0.240       0 (grt)      0          not counted    not counted
T1     095e09a    8          9_grt    stopped     not run      not run      not run      not run    not counted    not counted
C11    cc8bd3e    8          9_grt    -0.833      -293.8       -0.039       0 (grt)      not run    not counted    not counted
C12    f60d929    8          9_grt    -0.858      -249.6       +0.025       0 (grt)      not run    not counted    not counted
R39    58aada1    8          signoff  -0.487      -26.6        +0.020       0 (grt)      0          54,530         1,005,539
R40    7ff2c13    8          signoff  -1.967      -543.8       -0.032       0 (grt)      0          55,183         1,016,993
E2     R40 ECO    8          10_eco3  -1.646      -370.2       +0.021       not run      0 rt       not counted    not counted
R41b   2d51257    8          9_grt    -2.270      -917.0       -0.221       0 (grt)      not run    not counted    not counted
L1     R40 ECO    8          10_eco   -2.139      -830.3       -0.113       not run      0 rt       not counted    not counted
S1     R40 ECO    8          10_eco   -2.862      -427.3       -0.007       not run      0 rt       not counted    not counted
R41    2d51257    8          signoff  -0.954      -98.5        +0.034       0 (grt)      0          56,294         1,019,366
R42    d3db620    8          10_eco3  -1.892      -135.6       +0.024       0 (grt)      0 rt       not counted    not counted
R43    f7f80cf    8          10_eco3  -1.153      -143.9       +0.038       not taken    not taken  not counted    not counted
R44    trial      8          10_drt   -3.020      not taken    not taken    not taken    not taken  not counted    not counted
G5     trial      8          9_grt    -1.967      -246.7       not taken    178 (grt)    not run    not counted    not counted
G6     trial      8          5_gpl    -4.901      -1850        not taken    not run      not run    not counted    not counted
R45    ef35493    8          10_eco3  -0.022      -0.033       +0.041       0 (grt)      not taken  not counted    not counted
R46    trial      8          10_eco3  -0.045      -0.092       +0.035       0 (grt)      not taken  not counted    not counted
R47    trial      8          10_eco3  -0.022      -0.033       +0.034       0 (grt)      not taken  not counted    not counted
R48    trial      8          10_eco3  -0.034      -0.062       +0.040       0 (grt)      0 rt       not counted    not counted
R49    48454fd    8          10_eco3  -0.110      -0.507       +0.040       0 (grt)      0 rt       not counted    not counted
R50    48454fd    8          signoff  -0.185      -0.69        +0.039       0 (grt)      0 rt       56,284         not counted
R51    bf657f2    8          signoff  -0.099      -0.49        +0.023       0 (grt)      0          56,284         1,007,790
=====  =========  =========  =======  ==========  ===========  ===========  ===========  =========  =============  =================

Each run has a record of its own under the title of the run, such as "R01 First
full-size placement". C1 and E1 are trials on R11's stage files (the clock tree
from R11's placement, and the ECO stage on R11's routed database, whose figures
are on extracted parasitics before rerouting); their records, with the power
measurement P1, are in "C1, E1 and P1: trials on R11's database". R12's stages
up to 7_dpl ran at 701c7b4, whose inputs to them equal 09528ec's. R13 ran at
four threads to judge the RTL of b3970c4 at global route. R12's and R12b's DRC
column counts the markers of sign-off's routing check (rt); R12b repeats R12's
ECO stage with the fixed order and its figures are the stage's own. R14 and
R14b are recorded in "R14 Closure run on the sign-off timing views"; R14b
reran the two-round ECO stage and everything after it from R14's routed
database, and its sign-off passed.
R15 is release 1.0, built from an empty build folder in a clean checkout by
one ``make signoff`` and passed by ``signoff run --release``; its record is
"R15 Release run from an empty build folder".
G1 to G4 placed R35's stage files again with unit guidance in global
placement. G1 to G3 stopped, G4 left the units split, and none changed the
flow; their record is "G1 to G4: unit placement guidance on R35".
P2 split the power of R14b's three workloads by what draws it and estimated
the changes that would lower the ratios, without a flow run; its record is
"P2 Idle and partial-load power of R14b". C2 put P2's set A into the tree
stage and ran it through global route on R14's stage files up to 7_dpl; its
record is "C2 Smaller clock buffers above the branch gates".
R16 ran the round map RTL of a51e380 with the C2 tree to global route; its
record is "R16 Round map RTL and the C2 tree at global route".
R17 built main, with the round map RTL and the C2 tree, from an empty build
folder in a clean checkout; its sign-off failed on one SRAM output load and
four clock pins. R17c reran the fixed ECO stage and everything after it on a
copy of R17's build folder and passed sign-off. Both are recorded in "R17
Round map RTL and the C2 tree from an empty build".
R18, R19 and R20 are recorded in "R18 to R20 TPC unassignment fix and the
closing run". R18 and R19 were stopped during global routing, so their
figures are those of the tree stage. R20 was built from an empty build folder
at f450ecc, and its sign-off ran on 180a30d, which adds the views and changes
only tests and documents. Its hold is the sign-off figure at the fast corner.
R21 is recorded in "R21 Closing run from an empty build folder". It was built
by ``make signoff`` from an empty build folder at 84a7aee. Its first
``signoff`` run failed ``rebuilt`` against R20's views, and the make was
stopped; with the views committed from its build (5941f2f), the same make on
6dcdd17 passed ``signoff``. Its hold is the sign-off figure at the fast corner.
R22 and R23 are recorded in "R22 and R23 Repeatable build and the closing
run". R22 built the flow with the fixed removal order of 5b7391b from an
empty build folder up to the views, whose figures are the ECO stage's own,
and its views were committed (79c1497). R23 is one ``make signoff
SIGNOFF_ARGS=--record`` from an empty build folder in a clean clone of
79c1497; every stage and view came out byte-identical to R22's, and its
``signoff`` passed, ``rebuilt`` included. Its hold is the sign-off figure at
the fast corner.
R24a and R24b are trials of an area-recovery ABC mapping at synthesis,
without an RTL change, recorded in "R24 Area-recovery mapping at synthesis".
Their ABC scripts were changed in clean clones of 79c1497 only, R24b ran at
four threads, and both were stopped in the tree stage; their figures are
those of ``7_dpl`` and no flow file changed.
C3 is a probe on R23's ``9_grt`` and ``10_drt`` files, recorded in "C3
Global-route estimate against extraction": the global-route estimate timed
with other capacitance factors, and net by net against the extraction. It
ran no stage and has no row.
R25 is ``make gds`` at four threads from an empty build folder, recorded in
"R25 The flow at four threads"; every stage file equals R23's, so its figures
are R23's. R26 and R26b are trials of an RTL area recovery on branch
``bank-adder``, recorded in "R26 Area recovery in the RTL". R26's global-route
stage crashed, so its row gives the tree stage. R26b's row gives the ECO
stage's own figures after its second round, which ran again with the fixed
numbering of 8b83bef (9a92f2e on the branch) at four threads.
R28 is one ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
in a clean clone of 33a0907, recorded in "R28 Closing run after the ECO
numbering fix"; every stage and view equals R23's, and its hold is the
sign-off figure at the fast corner.
R29 and R30 are trials of logic restructuring before the ABC mapping, without
an RTL change, recorded in "R29 and R30 Logic restructuring before mapping".
Their ABC scripts were changed in clean clones of e1f02fb only. R29 ran at
eight threads and was stopped after the timing report of ``7_dpl``; its row
gives that report. R30 ran at four threads and was stopped in the second
setup repair of ``7_dpl``; its row gives the end of the first. No flow file
changed.
R31 is one ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
in a clean clone of f74e266, after the bench began to catch mutant 29,
recorded in "R31 Closing run after the bank-free TPC bound"; every stage
equals R28's, and its hold is the sign-off figure at the fast corner.
R32, R33 and R34 are recorded in "R32 to R34 Shared bank adder and the
closing runs". R32 is ``make views`` from an empty build folder at 69aff77,
the shared bank adder RTL, whose figures are the ECO stage's own; its views
were committed (13a2c65). R33 is one ``make signoff SIGNOFF_ARGS=--record``
from an empty build folder in a clean clone of 13a2c65; every stage equals
R32's, and ``signoff`` failed the port skew of ``tpc_down``. R34 reran the
fixed ECO stage (8b71a96) and every later stage on a copy of R33's build
folder at four threads, and ran ``make signoff SIGNOFF_ARGS=--record`` there
on 97b3f7c, which adds its views. The hold of R33 and R34 is the sign-off
figure at the fast corner.
R35 is one ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
in a clean clone of 1576bcc, recorded in "R35 Closing make from an empty
build folder"; every stage file and view equals R34's byte for byte, and
``signoff`` ended with SIGNOFF PASS. Its hold is the sign-off figure at the
fast corner.
C4 to C8, R36 and R37 are the builds of the change that removes the always-on
clock network, recorded in "R36 and R37 Root cluster, feed gates and the west
feed". C4 is the first root cluster on main, stopped after the tree stage to
estimate power. C5 to C8 ran at four or six threads on branches, C6 on
a placement of its own and C7 and C8 on R36's placement, and were stopped at
global route. R36 was built from an empty build folder in a clean clone of
88c57fe and stopped in the ECO stage with GRT-0703; its row gives the
extraction of its detailed routing as the ECO stage read it before any
repair.
R37 took C8 through detailed routing on its build folder at eight threads
and stopped in the ECO stage with GRT-0703, as R36 did; its row gives the
extraction as that stage read it. A scratch copy of its routed database with
fill cells gave the sign-off tool's power of the three workloads, 17.1% in
idle and 29.6% at partial load.
C9 kept small groups of a branch's sinks as parts of their own, on R36's
placement with a change to the tree stage that was not committed, and its
tree stage stopped on the root's fanout limit. C10 added a buffer for the
free registers to make room and reached global route, worse than C8; its
change was not committed either.
R38 to R39 are recorded in "R38 and R39 ECO stop, clock trees across the SRAM
rows, and R39". R38 is one build of 095e09a from an empty build folder at
eight threads through detailed routing; its row gives the extraction as the
ECO stage read it, and a copy of it took the fixed ECO stage through both
rounds. T1 put release 1.2's tree on 095e09a's RTL; its tree stage read
-8.406 ns and its global route stopped on a signal 11. C11 and C12 ran the
fixed tree stage on R38's placement at four threads. R39 is one build of main
with the function repairs from an empty build folder at eight threads, whose
global-route stage was changed eight times in the run (flow files of 58aada1
at the end), and ``signoff`` ran on its result at 2343926; its row gives the
sign-off figures.
R40 is recorded in "R40 Layout of the slot-name repair". It is one build of
7ff2c13 from an empty build folder at eight threads with the flow files of
58aada1, and ``signoff`` ran on its result with its views committed
(cfd20b2); its row gives the sign-off figures. E2 ran the unchanged ECO
stage a third time on a copy of R40's last round at six threads; its row
gives the stage's own extraction and the router's count, and it did not run
``signoff``.
R41 and R42 are recorded in "R41 and R42 Layouts of the stop repair". R41 is
one build of 2d51257 from an empty build folder at seven threads with the
flow files of d520b77, and ``signoff`` ran on its result with its views
committed (076f79c); its row gives the sign-off figures. R41b ran the same
placement with a clock lead on the clock gates to global route; L1 and S1 ran
the first ECO round with held cells, and with held cells and sizing alone, on
a copy of R40's routed database at six threads. R42 is one build of d3db620,
the TPC unit's short gate enable, at seven threads through the third ECO
round; it did not run ``signoff``, and its RTL change was reverted.
R43 to R51 are recorded in "R43 to R51 The hclk port registers, the TPC
unit's control in one box and the split gates' parts". R43 is one build of
f7f80cf from an empty build folder at seven threads; R44 (a TPC unit RTL
that was not kept), G5 and G6 (TPC registers held during global placement)
were trials, and R45 to R47 stopped in the third ECO round, whose rows give
the second round's routed figures, the stage's own. R45 is the placement of
ef35493; R46 and R47 ran changes that were not kept, and R48 the trim of
the split gates' delay cells alone, which 37eb87e commits with the held
clock cells of R49. R49 ran the flow of 48454fd before that commit, from copies of
R47's stage files up to ``7_dpl``. The build folders of R43 to R49 were lost
with their machines. R50 is one build of 48454fd from an empty build folder
at seven threads, which repeated R49's stage figures, and R51 took a copy of
R50's detailed route through the ECO stage of bf657f2. ``signoff`` ran on
both, each with its own views in the tree, and R50's was stopped after
``gatesim``; their rows give the sign-off figures (R50's DRC column the
router's count), and R51 is main's layout.

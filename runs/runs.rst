Runs
====

Every run that decided something, newest last.
WNS and TNS are setup at SS, hold is the worst hold slack at either corner, and overflow is that of global routing.
Placement runs time ideal clocks with estimated wires, routed runs extracted parasitics with propagated clocks.
The pictures are drawn by ``flow/picture.tcl`` and reduced to 400 pixels with ImageMagick's ``convert``.

==========  ===========================  ========  =========  =========  ========  ==============  ============  ==================  ==========================
Run         Stage reached                WNS ps    TNS ps     Hold ps    Overflow  Router markers  Cells         Area um2 (cells)    Record
==========  ===========================  ========  =========  =========  ========  ==============  ============  ==================  ==========================
synth-1     synthesis                    -236.7    -23,038    ..         ..        ..              35,461        6,082               ``synth-1.rst``
place-1     placement                    -33.4     -54.3      ..         0         ..              about 39,000  ..                  ``place-1.rst``
place-2     placement                    -48.9     -121.3     ..         0         ..              39,393        ..                  ``place-1.rst``
place-3     placement                    -41.2     -444.0     ..         0         ..              39,729        ..                  ``place-1.rst``
mutants-1   RTL bench, mutants           ..        ..         ..         ..        ..              ..            ..                  ``mutants-1.rst``
route-1     GDS, whole sign-off          +21.7     0          +6.6       0         661             45,485        7,731               ``route-1.rst``
route-2     GDS, whole sign-off          +15.5     0          +6.7       0         0               45,419        7,743               ``route-2.rst``
stages-1    GDS, stage check             +85.0     0          +6.6       0         0               46,574        7,853               ``stages-1.rst``
hold-1      GDS, slack check             +72.3     0          +6.7       0         0               41,581        7,540               ``hold-1.rst``
notch-1     GDS, DRC and routing checks  +14.8     0          +6.8       0         0               ..            ..                  ``notch-1.rst``
views-1     views of route-2             +15.5     0          +6.7       ..        ..              45,419        7,743               ``views-1.rst``
mutants-2   RTL bench, mutants           ..        ..         ..         ..        ..              ..            ..                  ``mutants-2.rst``
route-3     GDS, whole sign-off          +69.3     0          +0.6       0         0               41,250        7,513               ``route-3.rst``
route-4     GDS, whole sign-off          +62.4     0          +4.0       0         0               41,150        7,515               ``route-4.rst``
views-2     views of route-4             +62.4     0          +4.0       ..        ..              41,150        7,515               ``views-2.rst``
stages-2    GDS, stage check             +84.9     0          +3.3       0         0               42,025        7,585               ``stages-2.rst``
spares-1    GDS, whole sign-off          +77.0     0          +5.2       0         0               42,025        7,584               ``spares-1.rst``
route-5     GDS, whole sign-off          +77.0     0          +5.2       0         0               42,025        7,584               ``route-5.rst``
decap-1     GDS, decap cover             +84.9     0          +3.3       0         0               42,025        7,585               ``decap-1.rst``
route-6     GDS, whole sign-off          +77.0     0          +5.2       0         0               42,025        7,584               ``route-6.rst``
metal-1     metal change, sign-off       +77.0     0          +5.2       ..        0               42,025        7,584               ``metal-1.rst``
metal-2     metal change, sign-off       +77.0     0          +5.2       ..        0               42,025        7,584               ``metal-2.rst``
metal-3     both releases rebuilt        +77.0     0          +5.2       ..        0               42,025        7,584               ``metal-3.rst``
ports-1     release 1.2 at 1.1 GHz       -8.8      ..         +3.8       ..        ..              42,025        7,584               ``ports-1.rst``
grade-1     GDS, whole sign-off          +24.4     0          +2.3       0         0               44,006        7,755               ``grade-1.rst``
pi-1        GDS, grid and IR checks      +15.2     0          +5.1       0         0               43,494        7,723               ``pi-1.rst``
grade-2     GDS, whole sign-off          +11.3     0          +3.9       0         0               43,494        7,723               ``grade-2.rst``
grade-3     clean build, release run     +11.3     0          +3.9       0         0               43,494        7,723               ``grade-3.rst``
power-1     clean build, power by unit   +11.3     0          +3.9       0         0               43,494        7,723               ``power-1.rst``
gates-1     GDS, power and slack         +50.4     0          +5.5       0         0               43,008        7,698               ``gates-1.rst``
recover-1   GDS, power and slack         +26.6     0          +2.2       0         0               42,660        7,603               ``recover-1.rst``
gates-2     GDS, whole sign-off          +26.0     0          +6.2       0         0               42,678        7,603               ``gates-2.rst``
gates-3     clean build, whole sign-off  +24.1     0          +6.4       0         0               42,655        7,602               ``gates-3.rst``
gates-4     clean build, release run     +24.1     0          +6.4       0         0               42,655        7,602               ``gates-4.rst``
w256-1      GDS, partial sign-off        +25.6     0          +6.4       0         47              42,448        7,590               ``w256-1.rst``
w256-2      GDS, flow alone              +26.0     0          +8.1       0         0               42,618        7,606               ``w256-2.rst``
w256-3      GDS, whole sign-off          +51.8     0          +7.0       0         0               42,249        7,611               ``w256-3.rst``
w256-4      GDS, whole sign-off          +23.7     0          +6.5       0         0               42,410        7,606               ``w256-4.rst``
w256-5      clean build, both levels     +23.7     0          +6.5       0         0               42,410        7,606               ``w256-5.rst``
stall-1     metal change, grade          +24.0     0          +6.4       0         0               42,655        7,602               ``stall-1.rst``
stall-1     metal change, derivative     +20.7     0          +6.5       0         0               42,410        7,606               ``stall-1.rst``
stall-2     clean build, four levels     +20.7     0          +6.4       0         0               42,655        7,602               ``stall-2.rst``
base-1      GDS, whole sign-off, grade   +25.1     0          +6.8       0         0               42,859        7,624               ``base-1.rst``
base-1      GDS, whole sign-off, w256    +19.8     0          +8.0       0         0               42,947        7,626               ``base-1.rst``
base-2      clean build, both levels     +19.8     0          +6.8       0         0               42,859        7,624               ``base-2.rst``
base-3      clean build, both levels     +19.8     0          +6.8       0         0               42,859        7,624               ``base-3.rst``
base-4      clean build, both levels     +19.8     0          +6.8       0         0               42,859        7,624               ``base-4.rst``
reset-1     GDS, whole sign-off, grade   +26.7     0          +7.7       0         0               42,906        7,628               ``reset-1.rst``
reset-1     GDS, whole sign-off, w256    +25.8     0          +8.4       0         0               42,026        7,538               ``reset-1.rst``
reset-2     clean build, FAIL at grade   +25.8     0          +7.7       0         0               42,906        7,628               ``reset-2.rst``
reset-3     clean build, FAIL at grade   +25.8     0          +7.7       0         0               42,906        7,628               ``reset-3.rst``
reset-4     clean build, both levels     +25.8     0          +7.7       0         0               42,906        7,628               ``reset-4.rst``
==========  ===========================  ========  =========  =========  ========  ==============  ============  ==================  ==========================

Router markers count those between nets or cells; from route-2 on, the router also marked the notch-edge pins' ends against the die outline (616), which the sign-off does not count (``notch-1.rst``).
The trial rows give the flow's own figures at 4 or 8 threads, and the whole sign-off rows the sign-off's.
metal-1, metal-2 and metal-3 are release 1.2's change in metal alone on the database of route-6, with the whole sign-off of ``signoff/umve_eco.toml``; the router routed the touched nets alone, so no overflow is given.
metal-3 also ran ``make signoff-base``, release 1.1's own sign-off with ``signoff/umve.toml``, on the same machine.
The synthesis slack of synth-1 is the synthesizer's own estimate by ideal clocks and fan-out wires, before any repair.
ports-1 is release 1.2's routed database timed by ``scripts/class_slack.tcl`` under the 1.1 GHz grade's constraints, with the parasitics of run ``metal-3``. From grade-1 on the runs are of the 1.1 GHz grade, timed at 909 ps, and pi-1 ran at 4 threads.
power-1 rebuilt release 1.3 to measure its power by unit. From gates-1 on the runs carry the clock gates of release 1.4, and gates-1 and recover-1 ran the sign-off's power and slack checks alone.
From w256-1 on the rows are of the derivative ``umve_w256`` with four 256x256 plane banks; w256-5 also rebuilt the grade, whose figures are gates-4's. w256-2 gives the flow's own figures, and w256-1 those of a sign-off of the power, drop, slack, clock and electrical checks alone.
stall-1 is release 1.6's change in metal alone on the final databases of gates-4 and w256-4, with the whole sign-offs of ``signoff/umve_1100_metal.toml`` and ``signoff/umve_w256_metal.toml``; only the touched nets were routed, so no overflow is given. stall-2 rebuilt all four configurations, and its row gives the worst setup and hold over them and the grade's cells; each configuration's figures are those of gates-4, w256-4 and stall-1.
base-1 lays out both levels of release 1.7 anew from the sources with STALLED in the RTL, with the whole sign-offs of ``signoff/umve_1100.toml`` and ``signoff/umve_w256.toml``. base-2 rebuilt both levels from a clean checkout of 1c508fb, byte for byte base-1's, and its row gives the worst setup and hold over them and the grade's cells. base-3 (commit 471e569) and base-4 (commit a64c565) did the same on a replaced machine, byte for byte base-1's again.
reset-1 lays out both levels of release 1.8 anew from the RTL with the resets mended, with the whole sign-offs of ``signoff/umve_1100.toml`` and ``signoff/umve_w256.toml`` run with ``--record``. reset-2 rebuilt both levels from a clean checkout of 0aca3e8, byte for byte reset-1's, and failed at the grade's planted-fault check when the equivalence search gave no answer three times. reset-3 did the same at 8664cb8 with six searches, and failed the same way. reset-4 rebuilt both levels from a clean checkout of 7faeda1, whose equivalence check takes the synthesis stages as hints. The rows of the clean builds give the worst setup and hold over the levels and the grade's cells.

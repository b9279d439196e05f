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
==========  ===========================  ========  =========  =========  ========  ==============  ============  ==================  ==========================

Router markers count those between nets or cells; route-2's router also marked the notch-edge pins' ends against the die outline, which the sign-off does not count.
The synthesis slack of synth-1 is the synthesizer's own estimate by ideal clocks and fan-out wires, before any repair.

Top supply grid, run grid-1
===========================

Run top-s3 failed the top's static drop with 12.5% on VDD and 9.8% on VSS, against the top's 2%. The
worst nodes were the two snoop queue RAMs (87.6 mV) and the four slices (46 to 58 mV), while the worst
standard cell dropped 17.8 mV (2.5%).

Cause
-----

The drop analysis draws each macro's whole current at one node on each supply pin, at the middle of
the pins' extent. A slice draws about 164 mA (115 mW at 0.7 V) through fourteen M6 pins a net, each
0.288 um wide, which is 1.3 ohm a micron. The top's M7 straps came every 10.8 um a net, and the nearest
one lay 2.7 um from slices 0 and 2's middle and 0.54 um from slices 1 and 3's. The segment of pin
between that strap and the middle carried 10 to 18 mA, which is most of the 58 mV. The RAMs hung on one
VDD strap beyond their east edge, through 5.6 um of 0.288 um M6 and M5 straps of 0.12 um. The worst
standard cells sat under the M7 straps that also fed slices 1 and 3.

Method
------

We rebuilt the grid on the routed top of run top-r14 (signal wires removed, so that the grid generator
sees the floorplan's obstructions only) and solved each net with OpenROAD's drop analysis, with every
instance's power from top-s3's power run, the layer resistances of the sign-off run and the M9 straps
as the sources. With the committed grid of top-r14 (and one extra M7 strap over the RAMs, which
otherwise lost their connection in this rebuild), the solver gave the slices' nodes within 0.1 mV of
top-s3's and the same worst standard cell (17.8 mV), so the set-up stands for the sign-off analysis.
The scripts lived in a scratch folder outside the repository and are not kept. Each net took about
eight minutes on two threads.

Results
-------

Drop in mV on the routed top of top-r14, VDD on the first line of each grid and VSS on the second:

==================================================  ===========  ===========  ===========  ===========
grid                                                slices       RAMs         std. cells   worst
==================================================  ===========  ===========  ===========  ===========
top-r14, VDD only                                   46.0 - 58.4  18.9 - 21.0  17.8         58.4
band VDD on the middle, VSS 0.8 either side;        5.9 - 6.6    1.0          7.2          7.2
M7 every 5.4 um                                     11.5 - 13.0  0.7          14.0         14.0
same, M7 every 2.7 um                               5.8 - 6.6    1.0          6.1          6.6
                                                    11.6 - 12.3  0.6          5.5          12.3
band VDD and VSS 0.4 either side, M9 of both nets   10.0 - 10.7  1.0          8.6          10.7
flanking the middle; M7 every 5.4 um                9.9 - 11.1   0.9          14.0         14.0
same, M7 every 3.6 um (committed)                   9.8 - 10.7   1.0          5.5          10.7
                                                    9.7 - 10.8   0.7          6.3          10.8
==================================================  ===========  ===========  ===========  ===========

Each grid but the first has M8 pairs of 2 um along the slices' pin pairs and further pairs spread over
the strips and the channel, M9 straps of 2 um with VDD and VSS in turn every 3.456 um, and M5 and M6 straps of both nets across
the RAMs. With VDD on the band's middle, VDD fell to 6 mV but VSS, 0.8 um off, kept 12 mV. Putting the
two nets 0.4 um either side of the middle, with the M9 straps likewise, evened them at 10.8 mV (1.54%).
The M7 straps outside the bands decide the standard cells' worst, at the root clock buffer in the east
strip: 14.0 mV every 5.4 um, 6.3 mV every 3.6 um. We took 3.6 um, which leaves M7 a little more room for
the top's wires than 2.7 um.

The committed grid is ``flow/snoop_filter/pdn.tcl`` of commit 9d51eb7. The grid generator dropped M8
straps that lay exactly 1 um apart, and M7 straps 0.096 um apart, without a message, so the pairs keep
1.2 um and the bands 0.256 um. The figures above are the solver's on top-r14's placement, not a sign-off
run: the top is placed and routed again on this grid (run top-r15), and its sign-off gives the figure
that counts.

First placement
===============

The first full placement ran the committed flow from the floorplan through detailed placement on
the netlist of the record *First synthesis and the choice of LANES*, eight threads, with ideal
clocks, the slow corner (SS, 0.63 V, 100 C), 5% OCV, the 28 ps setup uncertainty, scan flops and
the clock gates in place. All eight stages took about 20 s.

Floorplan and placement
-----------------------

=====================================  =====================================
Item                                   Figure
=====================================  =====================================
core                                   319.518 x 60.210 um, 19,238 um2
die                                    323.838 x 64.530 um (5.02:1)
utilization at the floorplan           53.00%
utilization after placement            58.6% (11,252 um2 with macros)
scan chains                            8 on ``core_clk`` (1,225 or 1,226 flops), 1 on ``apb_clk`` (308)
port buffers                           331 inputs, 109 outputs
WNS, TNS at the slow corner            +11.8 ps, 0 ps
=====================================  =====================================

The loop groups, with each lane's sum register (``sum_s3``) as endpoints:

=========  ======  ======  ======  ======  ======  ======  ======  ======
Group      lane 0  lane 1  lane 2  lane 3  lane 4  lane 5  lane 6  lane 7
=========  ======  ======  ======  ======  ======  ======  ======  ======
Slack, ps  34.0    60.1    18.9    24.6    57.5    48.0    37.9    33.5
=========  ======  ======  ======  ======  ======  ======  ======  ======

The worst loop path runs from one bit of the stored sum through the forward mux (an AOI221) into
the 32-bit adder and out at bit 31, about 20 cells deep. The worst path overall ends in the
requantizer's 33-bit bias add and the 33 x 17-bit multiply. The placed slack meets the placement
bound of about -47 ps with margin, so no RTL change followed from this run. The figures above come
from the run of 20 December at commit 26dd010; an earlier run of the same flow gave +6.6 to
+23.8 ps, with loop slacks between 30.5 and 76.7 ps.

Global route trial
------------------

A trial global route after placement overflowed 40 track edges in the south margin under band 0's
bank 0 pins, at a WNS of +1.9 ps. The placer was then made routability-driven, and the layout
stages carry the fix further (record *Clock tree and routing*).

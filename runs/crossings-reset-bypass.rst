Reset bypass at the crossings
=============================

The first crossing check of the sign-off, run on the placed design, failed with 303 unlisted
crossings. All of them had one cause. ``apb_rst_n`` reached flops of the APB domain and the
responder's synchronizer on ``core_clk`` through the consensus term that synthesis had built for
the reset synchronizer's bypass mux, so the reset pin appeared as an unsynchronized input of both
domains.

The reset synchronizer now has a second output, ``synced_n``, taken straight from its second flop
ahead of the bypass mux, and a domain that follows another domain's reset synchronizes that output,
never the muxed one. The responder's synchronizer therefore takes the APB domain's synchronized reset
(``u_apb_reset_sync.sampled``) instead of the pin. This also settles review case R3, because the
responder now leaves reset only after the APB request has cleared. The sign-off configuration lists
each crossing with its scheme and reason: the two reset pins, the request and acknowledge
synchronizers, the synchronized reset, and the qualified request fields and read-back word.

=====================  ==========================  ==========================
Check                  Before                      After
=====================  ==========================  ==========================
crossings              FAIL, 303 unlisted          PASS, 7 of 7
structure              not run                     PASS, 6 of 6
=====================  ==========================  ==========================

Both runs read the placed DEF of the same flow. The timer that the sign-off uses crashed on a
``set_false_path -through`` a net, so no such exception is used anywhere.

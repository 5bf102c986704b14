Test hand-off
=============

Run test-1 checked the test structures on the built design in ``build/``, both levels routed to GDS and the top's final stage ``7_eco``, without rebuilding either level. The checks ran at commit 73c1034 with ``THREADS=2``, one check at a time, and the simulator pinned to one thread. The layout is identified by its files:

============================  ================  ==========================
File                          sha256, first 12  Note
============================  ================  ==========================
top netlist ``7_eco.v``       837a92137af7      die 300.78 x 197.91 um
top DEF ``7_eco.def``         bd209ea1cf53
slice netlist ``6_final.v``   10dc67d6a848
============================  ================  ==========================

Each verdict is the exit status of its make target, and each log is in ``build/test-1``. A target whose name ends in ``-bad`` or ``-leak`` passes only when its check fails on the bad input.

========================  =======  ====  ==========================================================
Target                    Verdict  Time  Result
========================  =======  ====  ==========================================================
scan-sim-slice            PASS     6 s   8 chains of 553 or 554 flops, 53,124 flop values and
                                         48,765 scan_out values checked
scan-sim-top              PASS     17 s  8 chains of 2,636 or 2,642 flops, 295,484 flop values
                                         and 274,806 scan_out values checked
scan-sim-bad              PASS     4 s   one flop dropped from slice chain 2 fails
mbist-sim                 PASS     6 s   MBIST_STATUS 0x000001, then 4,672 words kept the pattern
mbist-sim-bad             PASS     6 s   stuck bit of slice 2 way 1 gives 0x000801, bit 11 alone
mbist-sim-leak            PASS     88 s  mode table written in test mode, 43 words lost
mbist-sim-slice           PASS     3 s   mbist_fail 0000, then 1,024 words kept the pattern
mbist-sim-slice-bad       PASS     3 s   stuck bit of way 1 gives mbist_fail 0010
mbist-sim-rtl             PASS     1 s   MBIST_STATUS 0x000001 on the RTL
xcheck                    PASS     2 s   3,000 clk cycles, no unknown control output
xcheck-bad                PASS     1 s   credit counters without reset, 2,741 unknown cycles
scan-enable-timing        PASS     44 s  settling 740.9 ps (SS) and 384.6 ps (FF)
scan-enable-timing-bad    PASS     20 s  the slice's 4,427 flops against 21,106 SE pins fails
handoff-test              PASS     0 s   chain description equal to ``doc/scan_chains.rst``
========================  =======  ====  ==========================================================

What changed
------------

MBIST ran on the top's netlist only. The slice now has a bench of its own, which drives mbist_quiesce, mbist_start and mbist_pattern as the top's controller does and reads mbist_fail. Both benches follow March C- with the pattern load and 2,000 cycles of shift and capture in test mode, and then compare every macro word with the address-derived pattern, which checks the claim of review row R18 on the final netlists. The top's log of ``mbist-sim``:

.. code-block:: text

   mbist: March C- from Update-DR, req_ready low after 4 clk cycles and high again after 2574, done read after 3138
   mbist: pattern load from Update-DR, req_ready low after 5 clk cycles and high again after 269
   mbist: pattern in 4672 words of 19 macros, 0 differ
   mbist: PASS with MBIST_STATUS 000001 after March C-, expected 000001, 0 unknown tdo bits

The chain description was traced from ``6_final`` and named only the first and last cell of each segment. It is now traced from ``7_eco``, lists all 43 lockup latches, and ``make handoff`` refuses a committed description that differs from the layout it hands off. ``handoff-test`` failed on the old description before ``make scan-chains-doc`` wrote the new one.

``make scan-enable-timing`` is new. The capture constraints hold scan_en at 0, so the settling time of scan_en before the launch pulse had not been measured. The worst path at SS, from the report:

.. code-block:: text

   Endpoint: u_slice3/c3_payload[17]$_DFFE_PP_
                             929.2   data arrival time
                      302.4 1478.4   clock network delay (propagated)
                      -79.1 1364.3   library setup time
                             435.1   slack (MET)

The bad cases of the scan, MBIST and reset checks, and the scan_en timing, now also run in ``make signoff``.

========================================  ======================  ======================
Item                                      Before                  After (test-1)
========================================  ======================  ======================
MBIST on the slice's netlist              not run                 pass, fail bit 1 when
                                                                  way 1 is stuck
pattern load simulated                    no                      both levels, 0 words
                                                                  lost in test mode
chain description traced from             ``6_final.v``           ``7_eco.v`` and
                                                                  ``7_eco.def``
lockup latches named in the description   40 of 43, as segment    43 of 43, with their
                                          ends                    neighbours
scan_en settling before launch            not measured            740.9 ps (SS)
========================================  ======================  ======================

Not checked
-----------

``make signoff`` and ``make handoff`` were not run, since both rebuild every level first and the stamps of this build differ from the checkout. ``handoff-test`` ran alone in their place, and the signoff loop's check list was run target by target as above.

The test-mode phase of both MBIST benches runs the clocks free and shifts random data, not the tester's clocking and not generated patterns. No pattern generator was run, so the masks of the at-speed procedure (integration notes, section At-speed test) and its coverage are unchecked, and the at-speed capture itself was not simulated with timing. Switching power and supply noise in capture, which the reference "At-Speed Test Considering Deep Submicron Effects" names as a limit of at-speed test (section Future Digital Test All About Power?), were not analyzed. The four-state reset check still runs on the RTL only. The scan shift check breaks only the slice's netlist, not the top's.

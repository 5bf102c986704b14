Pandeiro-MSC documents
======================

Pandeiro-MSC is a four-slice memory-side cache and remap controller in ASAP7 at 850 MHz. Its documents are:

* `Specification <specification.html>`_: the design, its pipeline, floorplan, clocking, power and test, with the sizes and margins derived.
* `Interface <interface.html>`_: what you see at the ports and registers, complete enough to verify from.
* `Integration notes <integration.html>`_: clocks, port budgets, resets and crossings, controller rules, power, bumps and keep-out, the hand-off views and how to read them, scan and MBIST.
* `Design review <design_review.html>`_: the faults found in the plan, their fixes and the tests that cover them.

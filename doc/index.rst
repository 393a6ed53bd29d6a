Sualocin-HSR
============

Sualocin-HSR is the deferred visibility resolver of the cockpit display graphics chip, built in sky130A for an 83.3 MHz core clock. Its documents are the following.

- Specification is the reference manual of the block. It covers the rate, the data flow, the formats, the units, the floorplan and the clock and timing plans.
- Interface gives what the block shows at its ports and registers, fully enough for the testbench and the reference model to be written from it.
- Design review lists the failing cases found when the plan was reviewed, with their fixes and the runs that cover them.
- Integration gives what chip integration needs: the hand-off views, the pin orders, and the clock, reset and test requirements at the boundary.

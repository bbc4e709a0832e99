units-1: which unit sets the clock
==================================

The block's RTL at commit a650c96 went through the flow to global routing again (run grt-11, same
scripts). It gave WNS -489 ps at SS, with 10,949 endpoints failing. The failing endpoints are
spread over every unit, not only the scheduler:

==================  =========  ==========  ==========
unit                failing    below       worst
                    endpoints  -200 ps     (ps)
==================  =========  ==========  ==========
scheduler           4,348      1,848       -489
eight lanes         4,316      2,844       -418
commit              749        58          -325
intake              619        117         -482
context hub         482        364         -447
list output         209        8           -403
scale factors       63         23          -317
collocated input    26         16          -402
==================  =========  ==========  ==========

Each unit was then synthesized alone at 666.667 ps with 20 ps of uncertainty, register to
register (``make unit-timing``). Every unit but the scheduler meets the clock alone by the
synthesis estimate: the list output, registers and scale factors with 1 ps to spare, the hub with
3 ps, the intake with 5 ps, the collocated input with 7 ps and the commit unit with none. A lane
alone reads -10 ps under ideal clocks. The scheduler alone misses by 211 ps (estimate), with its
latest path from the search walk's row register to a descriptor bank's address.

When one path of a clock is out of reach, synthesis builds the whole clock for what it can reach,
so every unit of the block is built about 400 ps slow and the lanes' and hub's paths, which meet
alone, fail in the block. The scheduler's paths therefore set the timing of the whole block, and
the next change is to bring the scheduler alone within the clock. Building the scheduler as a
separate module with its own ports, so that it would not slow the rest, was tried and gave a
worse estimate (-757 ps against -445 ps), so it was not kept.

Not run: placement or routing of any changed netlist. The unit figures are synthesis estimates
with wires by fan-out, not layout results.

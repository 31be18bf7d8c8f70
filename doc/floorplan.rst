Floorplan
=========

The pins fix where each interface meets the die, and the placer puts the logic
between them. Feed A enters on the left (bank 7, RXC on N6) and feed B on the
right (bank 2, RXC on N21), so that one board fault cannot take both.
Subscriber ports 0 to 9 leave on the top (banks 0 and 1) and ports 10 and 11
on the bottom right (bank 4), the only user bank on the bottom of the
CABGA554 package. The bridge, the PPS input, the board reset and the 25 MHz
oscillator sit on the lower left (bank 6, 3.3 V). The pin table is in
"Pinout".

The core logic (classifier, tracker, gap unit, replicator with the hold
buffer, statistics) has no pins of its own and is placed in the middle of
the die, where the copy bus reaches the feed buffers on both sides and the
egress FIFOs of the three bank groups at similar distances. Three measures
help the placer walk the long distances:

* every ODDRX1F is fed through two registers and every IDDRX1F is followed by
  two, all placed by the tool, so that a path between the port logic and the
  die edge is cut into steps of one clock each;
* the copy bus leaves the replicator through one chain of two registers per
  bank group (ports 0 to 4, 5 to 9 and 10 and 11), each chain free to move
  toward its own side;
* the register bus is registered once for each group of units and once
  more at each unit, and the tracker's outputs are registered again at the
  replicator, the gap unit and each feed buffer, so that no unit's inputs
  come straight from a unit placed across the die;
* the core and transmit resets, which reach flip-flops on every side, are
  carried on global networks through DCCA cells.

Every port gets the same number of registers on the way to its pins, so the
start skew between ports of one group is not changed by them.

You can run nextpnr with ``flow/floorplan.py`` as its pre-place script
(``make pnr PNR_FLAGS="--pre-place flow/floorplan.py"``). It places the 112
block RAMs of the plan: the four blocks of each egress FIFO in the block RAM
row nearest its port's pins (row 22 for ports 0 to 9, row 82 for ports 10
and 11), half of the hold buffer's banks in the middle row (46) and half in
the row below it (70), and each feed buffer with its request FIFO at its own
end of row 70. The other block RAMs are left to the placer. With
``FLOORPLAN_REGIONS=1`` it also confines each feed port's logic to a region
on its own side of the die, but the static placer meets regions only at
legalisation and did not finish legalising them, and the HeAP placer fails
legalisation on this design with or without them.

Splitting the hold buffer over two rows lowered router2's least overuse by
a fifth on the same netlist, but router2 has not finished with or without
the floorplan, and router1 routes the design without it and with better
timing (runs 13 to 18 of "Whole design on the LFE5U-85F"). ``make pnr``
therefore leaves it off.

The placement picture (``runs/placement.png``, one colour per unit) is the
placement of seed 1 at commit 51cca65 before routing (run 27 of "Whole
design on the LFE5U-85F"). The tracker (magenta) takes most of the lower
right half of the die, the gap unit (cyan) sits above it, the subscriber
ports (brown) run along the top and down the middle, and the replicator (green), classifier (orange), bridge
(yellow) and both feed ports fill the left half. Feed B's logic (blue) is
placed on the left with feed A's, 100 columns from its own pins on the
right edge, because its wide descriptor and buffer paths go to the
classifier and the replicator; only its input registers sit at the pins.
The design fills 76% of the logic cells.

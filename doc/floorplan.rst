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
* the core and transmit resets, which reach flip-flops on every side, are
  carried on global networks through DCCA cells.

Every port gets the same number of registers on the way to its pins, so the
start skew between ports of one group is not changed by them.

No region constraints are applied yet, and the placer does not yet put every
unit where this plan wants it: in the placement recorded as run 8 of "Whole
design on the LFE5U-85F" (``runs/placement.png``, one colour per unit), feed
B's logic lies on the left, across the die from its pins, and the tracker
fills the lower right. Region constraints that keep feed B on the right and
the tracker and replicator in the middle are the next step.

G1 to G3: congestion in the macro channels
==========================================

The first global route (C3d) ended with 43,718 overflows after five
iterations. Runs G1 and G2 repeated it on the same clock-tree database with
less capacity held back on the lower layers. Run G3 is a new placement and
tree with 160 um channels (RTL as of 599976b), routed with up to 30 overflow
iterations.

.. list-table::
   :header-rows: 1

   * - Run
     - Channels
     - Adjustment Metal2, 3, 4, 5
     - Iterations
     - Overflow
     - Channels and mouths
     - Setup, slow (ns)
   * - C3d
     - 100 um
     - 0.65, 0.5, 0.15, 0.15
     - 5
     - 43,718
     - 9,926
     - -1.355
   * - G1
     - 100 um
     - 0.35, 0.25, 0.1, 0.1
     - 5
     - 26,351
     - 7,219
     - -1.071
   * - G2
     - 100 um
     - 0.25, 0.1, 0.05, 0.05
     - 5
     - 16,433
     - 6,156
     - not read
   * - G3
     - 160 um
     - 0.3, 0.2, 0.1, 0.1
     - 30
     - 12,669
     - 3,035
     - -4.362

The router's own lines for G3::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          753125        500861           66.50%             1 /  4 / 4443
   Metal3         1094534        727326           66.45%             7 /  1 / 4031
   Metal4          982698        349627           35.58%             1 /  5 / 3254
   Metal5         1180385        411623           34.87%             6 /  0 / 941
   route: channel_2_east_mouth            115        311          7
   route: channel_3_west_mouth            143        388          8

Lower adjustments cleared the logic band and the corridor (G1: 2 and 10
overflows) but not the channels. The congestion report was read gcell by
gcell. In G3, 10,000 of the 12,669 overflows lie over the macros, in gcells
whose capacity on the overflowing layer is zero: the router, unable to leave
a channel through its mouth, ran wires straight over the macros, vertically
across the two top macros to reach the band and horizontally along the
columns' corridor ends. Metal2 to Metal4 are blocked there, so none of these
wires can be built.

A count of the nets in the placed database explains it. Each channel holds
the port registers of its two macros (152 each), and about 300 of their nets
leave the channel: 128 read data, 128 write data from the far-macro stage,
addresses and control. Placement puts their other ends in the corridor and the
band, so nearly all leave through the corridor mouth, and the outer lanes
carry few (10 of 534 in the lower west channel). A 100 um mouth has about 400
horizontal tracks on Metal3 and Metal5 after the adjustments, against about
300 leaving nets, the channel's own wiring and the hold buffers.

Fix, in the flow from this run on: channels of 200 um (the column grows from
794 to 994 um, and the band becomes 628 um deep), and no capacity held back in
the channels, their mouths (60 um each side) and the outer lanes. The layer
adjustments elsewhere stay at 0.3, 0.2, 0.1 and 0.1. The specification's
floorplan section gives the new figures.

Clock tree changes tried on the G3 placement
--------------------------------------------

The clock report of G3's tree gave 3.299 ns of insertion delay at most
(limit 3.0 ns), with the gated registers 0.43 ns behind the ungated ones on
average::

   clk_core  direct      8554    1.565    2.693    2.972
   clk_core  gated      14318    2.526    3.032    3.299

Feeding the clock gates one trunk stage early, with a tree of their own, gave
3.236 ns, no better on average. The expanded clock path of the latest
register showed why::

   5    0.572    0.056    0.122    7.665 ^ clock_trunk_060140/X (sg13g2_buf_16)
   1    0.089    0.085    0.669    8.335 ^ clock_trunk_160141/X (sg13g2_buf_16)

The first trunk buffer also drove the macro feeders and the channel-register
buffers, 0.57 pF of wire to both columns, so the second trunk stage took
0.67 ns. The side branches now have a buffer of their own at the trunk's
base. The slow gate copies (sg13g2_slgcp_1 driving about eight registers)
remain the other part of the gap. Not measured yet: the tree with both changes
on the 200 um floorplan.

G4 and G5: 200 um channels
--------------------------

Run G4 placed the RTL of commit cbbf3a1 with 200 um channels and built the
new tree (C4: 2.732 ns of insertion delay at most). Its global route kept
no capacity back in the channels, mouths and lanes through
``set_global_routing_region_adjustment``. The router's resource table showed
that the command inflates the capacity instead (Metal2 1,133,468 tracks
before derating, 43,737,531 after, a reduction of -3,759%), with 0.05 as
well as 0.0, so the route was meaningless and the region adjustments were
taken out of the flow.

Run G5 routed the same database with the layer adjustments alone (0.3, 0.2,
0.1, 0.1). It converged after 30 iterations::

   Metal2          756015        444628           58.81%             0 /  0 /  0
   Metal3         1078278        638466           59.21%             0 /  0 /  0
   Total          3983743       1861615           46.73%             0 /  0 /  0
   route: func setup_slow WNS -6.732 ns, TNS -423.599 ns

The overflow was removed by detours. The worst path shows one::

   2    0.673    0.405    0.382    3.533 ^ hold58289/X (sg13g2_buf_4)
   1    0.634    3.941    5.116    8.649 ^ u_ovl_ram_4/hold59301/X (sg13g2_dlygate4sd3_1)
                   6.413    1.513   10.162 ^ u_ovl_ram_4/u_macro/A_DIN[17]

``u_ovl_ram_4`` faces the band with its pins at y = 994 um, but the hold
buffer in front of its ``A_DIN[17]`` was legalized at y = 741 um, in the
channel below the next macro, and ``hold58289`` also drives the scan input of
``u_ovl_ram_3``'s register in that channel. Both nets must go round the
column. The scan order was a serpentine of 20 um north-south columns, so
every column over a macro column crossed the macros three times.

Fixes in the flow from G5 on: the chains are stitched in east-west strips,
which run along the channels, and the clock-tree stage moves any cell on a
macro pin's net that lies behind the macro back to the rows that the pins
face, legalizes, repairs hold once more and checks again.

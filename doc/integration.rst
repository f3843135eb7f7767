Integration notes
=================

IREC is a flat hard block with ten SRAM macros, delivered as a routed
database, GDS, LEF abstract, Liberty timing views, netlist and SPEF. This
page is for the chip team that places it between the entropy decoders and
motion compensation.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Notes
   * - ``clk_core``
     - 7.518 ns
     - south edge, centre
     - insertion delay at most 3.0 ns at the slow corner (planned 2.6 ns);
       balance motion compensation's clock against it
   * - ``pclk``
     - 20 ns
     - south edge
     - asynchronous to ``clk_core``
   * - shift and capture
     - 40 ns
     - both clock pins
     - each chain stays on one clock

The block's port budgets count from the clock arrival at the register
nearest the mean arrival of all its ``clk_core`` registers, and the clock
tree brings the port registers of every link to that mean (within 0.1 ns on
the placement estimate, 0.5 ns at sign-off). The chip's timing of the links
therefore sees the block's insertion delay as part of its clock.

Pins and neighbors
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - coefficient link from the entropy decoders, fetch bus input from the
       memory controller
   * - east
     - sample link to motion compensation, fetch bus output
   * - south
     - APB3, ``pclk``, ``presetn``, ``clk_core``, ``rst_core_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - north
     - supply only

Signals use Metal1 to Metal5. TopMetal1 carries the block's supply straps
and pins, and TopMetal2 is left entirely to the chip.

Fetch bus
---------

The memory controller's 128-bit reference-fetch bus crosses the block from
west to east through exactly two register stages, and its credit returns
east to west through two stages. The latency is two ``clk_core`` cycles each
way and belongs to the fetch path, not to IREC. The stages have no reset and
no clock gate, so neither a core reset nor a BIST run disturbs fetch traffic.
Hold ``fetch_w_valid`` and ``fetch_e_credit`` low for the first two cycles
after power-up, while the stages' contents are unknown.

Supply
------

The block has five TopMetal1 pins per rail (``VDD`` and ``VSS``) on its
north edge, at a tenth, three tenths, half, seven tenths and nine tenths of
its width. Drop them onto the chip's TopMetal2 supply at those five places.
Each pin is 18 um wide and 10 um deep; at each tap the VDD pin's centre lies
20.5 um west of the tap and the VSS pin's 2.5 um east of it.
The static IR drop inside the block is held to 1.6% of the supply at the
simulated power-virus power (2% at 1.25 times that power), so the chip's own
grid above the taps must be budgeted on top.

Software
--------

For each picture, write ``WIDTH`` and ``MODE`` and then set
``CTRL.COMMIT``. The picture's first macroblock waits on the link until the
commit is there. After a core reset, set ``COMMIT`` again. Run the memory
BIST only while ``STATUS.BUSY`` reads 0; a start that meets a busy core is
refused with ``pslverr`` and does no harm.

Test
----

Scan is mux-D with 25 chains: 24 on ``clk_core`` and one on ``pclk``
(``scan_in[15]`` to ``scan_out[15]``), each of at most 1,000 flops. Hold ``test_mode`` high in both test modes and
``scan_en`` high to shift. ``test_mode`` opens every clock gate and takes
both asynchronous resets straight from their pins.

IWC integration notes
=====================

The IWC is delivered as one hard block ``iwc`` that contains eight placed instances of the hard slice ``iwc_slice``. It abuts the mesh stop of its root-port stack along its south edge, and takes its clocks, resets, ring and scan on its west edge. These notes give what chip integration needs beyond the port and protocol rules of the IWC interface note.

Outline and pins
----------------

The outline is a rectangle twice as wide as it is high, about 646 by 323 um (the IWC plan, Floorplan, derives it, and the abstract gives the measured size). The block is placed unrotated, so that its south edge faces the mesh stop.

The pin order of both edges is given in the IWC interface note, Pin order.

The abstract gives every pin's layer and position. The north and east edges have no pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - drives
   * - ``clk``
     - 1.15 GHz (base revision), 1.20 GHz (ECO revision)
     - 100 MHz
     - all mesh logic at the top and in the slices
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - the ring node and the ring side of its crossings

Every mesh port is registered inside the block. The port budgets in the IWC plan (Port budgets) give the share of the period that the mesh stop and the link partners may use outside, and they hold at both clocks. The Liberty models give the block's clock insertion delay at ``clk``, and the chip's clock tree must balance the mesh stop's registers against it. The ring ports are budgeted at 4 ns outside in each direction and need no balancing.

Resets
------

``rst_n`` resets the mesh side and ``ring_rst_n`` the ring side. Either can be applied alone, and each is asserted asynchronously and released inside the block. Their minimum lengths and effects are given in the IWC interface note (Resets). ``ring_node_id`` is a static strap and must be stable before ``ring_rst_n`` rises.

A mesh reset of this block alone must be signalled to its link partners by the chip's reset control, because they are shared with other stacks. The sequence is as follows.

1. The reset control asserts ``rst_n`` for at least 16 ``clk`` cycles and 3 ``ring_clk`` cycles, whichever is longer, and tells the root complex, the home agent and the LLC that this block is in reset.
2. The root complex drops its posted credits for the block. The home agent treats the block as holding no line, drops the recalls it has outstanding to the block and restores its 4 recall credits. The LLC drains its buffers for this link.
3. ``rst_n`` is released. No partner sends a credit, grant or recall to the block before the first counting edge.
4. The home agent returns its 8 claim credits only once every grant for a claim sent before the reset has been delivered. The LLC returns its 16 credits only with its buffers for this link empty.
5. The block returns its 10 posted credits within the first-credit bound, and traffic resumes.

A ring reset alone returns the ring registers to their defaults, and the ring master must write them again. A mesh reset alone keeps them. After a scan shift both resets must be applied, because the ring registers then hold shifted data.

Layers and power
----------------

The slice routes on M1 to M6 and has its supply pins on M6. The top routes signals on M1 to M7, and M7 over the slices also carries the vias from the power grid down to the slices' M6 pins. M8 and M9 carry the block's power grid over its whole area, so the chip can route nothing across the block.

The chip must feed the M9 straps at a flip-chip bump pitch. The block's static IR limit of 2% on each rail is counted from those feed points and is shared out as 0.6% in the slice and 1.4% at the top. Any drop above the feed points belongs to the chip's own budget.

The drop figures rest on these assumptions, and the chip must meet them or have the drop solved again (``make bumps`` writes new feed points):

* Bumps at a 50 um pitch, VDD and VSS alternating along each row and column, 13 by 6 of them centred on the block, with a VDD bump at the south-west corner of the array (43.08 um and 46.54 um in from the block's south-west corner).
* Each bump's pad, 16 um square, lands on the M9 straps of its net under it, and the bumps are ideal sources.
* The drop is solved with each slice's current from its own simulated workload at the base clock, at the typical corner and 0.7 V, as the sign-off command does. The requirements state their targets at the slow corner and 0.63 V, where the drop has not been solved.
* The slice's M6 supply pins are cut into pieces 5.4 um long, and the top lays an M7 strap of the pin's net over the middle of each piece (VSS from 4.496 um and VDD from 5.328 um off the slice's west edge). A placement of the slice under another grid must keep that rule.

Scan
----

The block has 40 scan chains, each between a pair of ports ``scan_in[i]`` and ``scan_out[i]``. Bits 0 to 31 are the slices' chains (four for each slice, slice s on bits 4s to 4s+3), bits 32 to 38 the top's mesh chains and bit 39 the ring chain. In shift mode ``scan_en`` is high, both clocks run at 100 MHz and ``test_mode`` is high, which lets the reset pins reach the registers directly. In functional mode ``scan_en`` and ``test_mode`` must be held low.

Hand-off views
--------------

Both revisions are delivered: the base at 1.15 GHz and the ECO revision at 1.20 GHz. Frozen between them are the function, the floorplan, the pins, the macro placement, the power grid and the clock tree, so the abstract is the same for both.

.. list-table::
   :header-rows: 1

   * - view
     - slice
     - top
   * - GDS
     - yes
     - yes, slices merged
   * - LEF abstract
     - yes
     - yes
   * - Liberty timing model, slow and fast corners, each revision
     - yes
     - yes
   * - Verilog netlist, each revision
     - yes
     - yes
   * - SPEF, each revision
     - yes
     - yes
   * - SDC, functional and shift modes, each clock
     - yes
     - yes

``make handoff`` writes them to build/handoff/REVISION/LEVEL, where REVISION is ``base`` (mesh clock 0.8695 ns) or ``rev120`` (0.8333 ns), and each revision's Liberty models are timed at its own clock, one corner a session. The SDC files name internal clock pins of the netlist, so they serve timing with the netlist and SPEF, not with the Liberty models.

The ECO revision also comes with its ECO scripts (eco/) and the list of instances touched in each round. All views are built by ``make`` from a checkout of the block's repository.

What the chip must keep:

* ``clk`` enters on the west edge and is balanced by the chip's tree against the insertion delay that the Liberty models give. ``rst_n`` and ``ring_rst_n`` are asynchronous and are synchronized inside. The reset rules of the IWC interface note (Resets) hold, with the minimum lengths given there, and the ring reset must not end after the mesh reset at power-up.
* The home agent starts with the block's four recall credits after every reset (IWC interface note, Claims, grants and recalls).
* The port budgets of the IWC plan (Port budgets) at both revisions: 45% of the period outside for ``iw_`` inputs, 40% for the other mesh ports and 4 ns for the ring ports.

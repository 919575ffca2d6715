Clock tree behind the placement regions
=======================================

The first clock tree of the 20-slice layout was built on a placement that still held its unit regions. The
tree met neither the insertion limit nor setup:

.. code-block:: text

   cts: clock arrivals, late at the slow corner: flops 2.577 to 3.237 ns, mean 2.779 ns; macros 2.373 to 2.477 ns, mean 2.429 ns
   cts: slow setup -1.580 ns, tns -5164.352 ns, hold 0.195 ns

Two faults lay behind these figures.

The latest flops hung below the gate of the re-encoder, whose tree had a delay of 3.7 ns between two of its
levels. Its buffers stood at y = 421 um and y = 1056 um while their flops lay between 650 and 830 um. The
legalizer keeps cells that belong to no group out of the regions, so every buffer that the tree builder put
inside the parser's region was pushed to the region's edge, up to 400 um from its loads. The regions guide
global placement only, so the placement stage now removes them once the cells are legal, and the tree and the
later repairs place their buffers beside their loads.

The setup miss came from the flow constraints. test_mode was free there, so the reset bypass carried
core_rst_n and test_mode to every register, under the functional bound of 7.3 ns from a pin whose input delay
already counted from the tree's mean arrival. The flow constraints now bound the bypass by the 40 ns of the
shift mode, which times it, and keep the functional bound from core_rst_n to its synchronizer. At placement,
scan_en had been timed for setup at the functional rate, and its buffer tree was the worst path, which stopped
setup repair short of the functional paths. Its setup is left to the shift mode.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Before
     - After
   * - Setup slack at placement
     - -0.386 ns
     - +0.250 ns
   * - Flop insertion
     - 2.577 to 3.237 ns
     - 1.753 to 2.013 ns
   * - Macro insertion
     - 2.373 to 2.477 ns
     - 1.501 to 1.666 ns
   * - Setup slack after the tree
     - -1.580 ns
     - +0.267 ns
   * - Delay cells added by balancing
     - 98
     - 34

The figures come from the layout's own reports, with parasitics estimated from global routes. Sign-off did not
run on this layout.

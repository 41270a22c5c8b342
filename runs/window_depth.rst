Grant window depth from trial synthesis
=======================================

The statement of work asks for the grant window depth that brings the block nearest 50,000 standard cells, within 8 to 32. The whole design was synthesized at the slow corner with the flow's own settings (``make synth``, LVT, RVT and SLVT, no adder map, ``VERILOG_TOP_PARAMS`` setting ``GRANT_WINDOW_DEPTH``), once for each depth, each into its own build folder.

.. list-table::
   :header-rows: 1

   * - GRANT_WINDOW_DEPTH
     - Synthesized cells
     - Area with macros (um2)
   * - 8
     - 52,005
     - 20,638.8
   * - 16
     - 55,515
     - 21,161.3
   * - 24
     - 58,807
     - 21,659.2
   * - 32
     - 61,955
     - 22,149.8

Each step of eight entries costs about 3,300 cells: 320 more flops and their 40-bit compares against four ports. Depth 8 is nearest the estimate, so ``ptu`` sets ``GRANT_WINDOW_DEPTH = 8``. The macros are 14,044.8 um2 of each area figure.

The four runs were made on the RTL of commit c2ad581's parent, before the packer's room test was widened. That fix added a few dozen cells, which does not change the choice.

The window at depth 8 also has the most timing margin. In the unit's own trial placement, depth 16 missed by 24 ps with RVT logic alone and depth 32 by 247 ps, while depth 8 met.

===========
Comrie-BTBP
===========

Comrie-BTBP is the instruction-footprint BTB prefetcher of the server CPU
front end, one flat ASAP7 block with 20 macros at 1.125 GHz.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Contents
   * - `Specification <specification.rst>`_
     - What the block does and how it is built: data flow, formats, clocks
       and resets, floorplan, timing budgets, power, scan and MBIST.
   * - `Interface <interface.rst>`_
     - Ports, protocols, encodings, registers, resets and the outcome where
       requests meet, complete enough to verify from.
   * - `Integration <integration.rst>`_
     - Views of the block, pins, clocks, resets, budgets, MBIST and scan for the chip team.
   * - `Design review <design_review.rst>`_
     - The faults found in the plan, their fixes and the runs that cover
       them.

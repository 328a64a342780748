Swale-DOA
=========

Swale-DOA is a single-snapshot angle estimator for a 4D imaging radar. From 40
complex samples of one uniform line of virtual elements it resolves up to four
closely spaced targets in a flagged range-Doppler cell, by one-sided Jacobi
rotations of the unitary Hankel matrix and the unitary matrix pencil. It is
built on ASAP7 at 850 MHz with eight fakeram7_128x64 SRAMs and two rotation
lanes, and synthesizes to 122,366 cells.

- `Specification <specification.html>`_: units, arithmetic, schedule, clocks,
  resets, floorplan and power grid
- `Interface <interface.html>`_: ports, packets, reports, and the outcome
  wherever requests or resets meet
- `Bank map <bank_map.html>`_: the working store's address map and bank use
  per frame cycle, generated from the model
- `Design review <design_review.html>`_: the failing cases found in the plan
  and the design, and their fixes
- `Integration <integration.html>`_: hand-off views, pins, clocks, port
  budgets, resets, scan, power and routing over the block

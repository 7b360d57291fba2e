Pin access at the partition edges
=================================

Status: adopted. The top routes with no router violation, and sign-off's ``parasitics`` and ``routing`` pass on
the top (run pin-s4). The partitions' layouts are unchanged, and only their abstracts differ.

At commit 95378db the top's detailed routing left one violation, at the tag partition's south edge, as in most
runs since clock-6 (``runs/clock_tree_scan_order.rst``):

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_14273_ inst:u_tag
       bbox = (19.2720, 69.1200) - (19.2960, 69.2040) on Layer M5
   1 at ( 19.27 69.12 ) - ( 19.30 69.20 ): pins or wires hemmed in by obstructions or supply wires

Net ``_14273_`` ends at the tag's pin ``req_la[33]`` (M5, x 19.296 to 19.32 um). Its neighbours are reached by a
straight M5 wire from the south, but the router brought this net up to M7 and down again with a VIA56 on the pin.
Rerouting the net alone, or with the 33 nets around it, left the same violation.

Cause
-----

The views stage wrote each abstract with the shapes within 0.5 um of the edge kept and the rest of each layer
closed, but at the default growth factor of 10 the kept shapes grew together before they were merged. Along the
tag's south edge all shapes between the first pin and the last became one M5 obstruction, x 2.208 to 215.496 um
and 0.5 um deep, over 456 of the tag's 457 signal pins. The bank's abstract had four such strips on M4 and M6
over 1,156 of its 2,300 pin shapes. The router therefore met each pin inside a wide obstruction. The M5 spacing
table asks 0.072 um next to metal wider than 0.025 um, and the marker covers the 0.024 um just west of the pin.

Scratch checks with the router's own checker (``detailed_route -check_only``) on the routed top of 95378db showed
that the marker belongs to the abstract, not to the route:

.. list-table::
   :header-rows: 1

   * - Trial at ``req_la[33]``
     - Router markers
   * - as routed (VIA56 from M6 at y 69.136 um)
     - 1, as above
   * - net's wire removed
     - none at the pin, only the open
   * - straight M5 on x 19.308 um to y 69.132 um, as the neighbours
     - 1, the same
   * - tag abstract without the M5 strip
     - 0
   * - tag abstract with a 1 um band (strip 1 um deep)
     - 2, ``req_la[29]`` too
   * - tag abstract with the band written exactly, net rerouted alone
     - 0, straight M5 on x 19.308 um

Why the router cannot reach this pin but reaches its neighbours was not found. It depends on the route around the
pin, since the earlier runs had 2 to 4 such markers along the same row.

Fix
---

The abstract hook now writes the edge band exactly (growth factor 0, ``tools/hooks/abstract.tcl``). That alone
(pin-s1) routed the top clean, but sign-off's routing check failed on it (pin-s2) with 6,072 end-of-line keep-out
markers, every one at a partition pin:

.. code-block:: text

   FAIL  routing      5 of 8 items passed, 901 s
           fail rules/Lef58EolKeepOut/M4: 4372 ... _09524_ and inst:u_bank1 at 368.148 47.952 um ...
           fail rules/Lef58EolKeepOut/M5: 532 ... _09355_ and inst:u_tag at 138.096 69.204 um ...
           fail rules/Lef58EolKeepOut/M6: 1168 ... _09525_ and inst:u_bank0 at 357.607 47.936 um ...

An exact band writes a pin's own wire beyond the pin as an obstruction (for ``req_la[33]``, M5 x 19.296 to 19.32
um, y 0 to 0.5 um over the 0.084 um pin). Sign-off's checker reads that obstruction as another net's metal at the
pin's line end. The layout tool's router does not mark it. The views stage therefore hands every band shape that
touches exactly one signal pin on its layer to that pin's port (``flow/scripts/abstract_pins.tcl``). In a clean
layout such metal can only be the pin's own net. This took one shape into each of the tag's 457 pins and each of
the bank's 2,300 pin shapes, and left no obstruction over more than one pin. The same script runs in the
hand-off, so the delivered abstracts match.

Results
-------

The hook change reran the partitions from placement. In both builds their final databases came out
byte-identical to those of 95378db, their timing models the same, and their GDS of the same geometry in
KLayout's layout comparison. The top reran from its floorplan, which reads the abstracts. Timing is that of the
flow's final reports in OpenROAD.

.. list-table::
   :header-rows: 1

   * - Top figure
     - 95378db
     - pin-s1 (exact band)
     - pin-s3 (pin metal joined)
   * - router violations
     - 1
     - 0
     - 0
   * - sign-off ``routing``
     - not run
     - failed, 6,072 markers (pin-s2)
     - passed, 0 markers (pin-s4)
   * - setup WNS at placement, tree, routing (ps)
     - +8.8, +74.0, +58.6
     - -204.7, +136.1, +24.8
     - -351.2, +81.9, +43.5
   * - final setup, func SS (ps)
     - +119.6
     - +53.5
     - +105.1
   * - final hold, func and shift FF (ps)
     - +10.0, +3.8
     - +10.2, -0.5
     - +10.8, +10.8
   * - hold cells
     - 5,483
     - 4,983
     - 5,428
   * - instances, cell area (um2)
     - 40,637, 6,291.3
     - 39,716, 6,209.7
     - 40,032, 6,233.2

The new abstracts move the top's placement, whose estimate is sensitive at the east end. In pin-s1 and pin-s3 the
worst placed paths run from ``u_axi`` to ``u_registers.key`` across about 550 to 650 um, the fault of
``runs/top_east_end.rst``. The tree stage's repair closes them. The shift-mode hold of -0.5 ps at FF in pin-s1
(``axi_arvalid`` to ``u_axi.ar_seen``) did not recur in pin-s3.

Sign-off
--------

Run pin-s4 was ``signoff run signoff/llc_slice.toml -j 2 --out build/signoff/pin --only parasitics,routing`` on
the layout of pin-s3. It ended ``SIGNOFF PARTIAL llc_slice (not signed off): 2 passed``, with no marker and a
signal wire length of 563,025 um:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 494 s
   PASS  routing      6 of 6 items passed, 672 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The partitions' own routing check passed on their unchanged layouts: run pin-s5 (``signoff run
signoff/llc_tag.toml -j 2 -D build=build --out build/signoff/pin_tag --only routing``, 250,033 um of wire, no
marker) and run pin-s6 (the same for ``llc_bank`` into ``build/signoff/pin_bank``, 298,206 um, no marker).
Run pin-s7 (``--only macros`` into ``build/signoff/pin_macros``) passed 11 of 11 items on the top, so the new
abstracts agree with the partitions' models and with the layout that the top was built on. Run pin-s8
(``--only slack,electrical`` into ``build/signoff/pin_timing``) passed both, at +105.1 ps setup and +10.8 ps hold:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 318 s
   PASS  slack        42 of 42 items passed, 318 s
           note: timed by the project's Liberty views as given, not flat: llc_bank, llc_tag

What failed or was left open
----------------------------

* Sign-off's checker was not run on the layout of 95378db, so whether it marks the strip at ``req_la[33]`` is not
  known. OpenROAD's checker on two boxes of that layout (the tag's south edge and the channel between banks 0 and
  1) found nothing, which suggests the marker was the layout tool's alone.
* At the top only ``parasitics``, ``routing``, ``macros``, ``slack`` and ``electrical`` were run on the new
  layout. DRC, LVS, IR drop, the flat timing and the rest were not run.
* The ECO revision's views (``make llc_tag-eco``), which use the same views script, and the hand-off were not
  rebuilt. Their abstracts will change in the same way, and whether the ECO's sign-off accepts that was not
  checked.
* The band shapes that touch no pin (supply straps and other nets' wires within 0.5 um of the edge) stay exact
  obstructions, which the top can now route beside. DRC of the merged GDS, which would show a spacing fault there,
  was not run.

Revision C: patch, synthesis and changed registers
==================================================

Runs metal-1 to metal-3 checked ``eco/metal.patch`` (commit 11a4e5c, change c) on commit c2675d6, in a build folder
of their own with ``THREADS=2``. The partition views under the top (the base banks and the tag partition of revision
ECO) and the ECO top's synthesized and routed netlists were copied from run clean-4's build folder. The ECO top,
synthesized again in the same folder from commit c2675d6, was the same file as clean-4's, byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Outcome
   * - metal-1
     - ``make metal-sources``, a Verilator lint (``--lint-only -Wall``) of the slice on ``build/eco`` and on
       ``build/metal``, ``make llc_slice-metal-synth``, and the rule of
       ``build/llc_slice_metal/reports/metal_registers.txt`` (``flow/eco/cones.py`` against the ECO top's synthesized
       netlist and routed top)
     - Every patch applies without fuzz. The lint gives no message on either copy. Synthesis: 20,571 cells in 12 s
       (20,640 for the ECO top). cones.py: 43 changed registers, none new, a patch of 1,385 copied gates in 181 s.
   * - metal-2
     - ``flow/eco/cones.py`` with the ECO top's synthesized netlist in place of the routed top
     - The same 43 registers, a patch of 103 copied gates in 113 s
   * - metal-3
     - ``signoff run signoff/llc_slice_metal.toml --only lock,design,bench,size -j 2``, with the bench of revision ECO
     - ``lock``, ``design`` and ``size`` pass. ``bench`` fails the ``ecc`` run alone, on the error log.

Changed registers
-----------------

Both cone runs list the same endpoints, the 42 address flops of the error log and VALID:

.. code-block:: text

   changed_endpoints 43
   new_registers 0
   dropped_registers 0
   changed u_registers.error_address[0]$_DFFE_PP_ D
   ...
   changed u_registers.error_address[41]$_DFFE_PP_ D
   changed u_registers.error_valid$_DFFE_PP_ D

The first round of random values found the 42 address flops, and VALID only the tenth of 24 rounds (65,536 values),
because its new clear term is the AND of 14 inputs and is almost never true on random words.

The cone in the synthesized netlist
-----------------------------------

The cone was read gate by gate from ``build/llc_slice_metal/synth.v``, from the D pins of the 43 flops back to the
nets that the ECO top's synthesized netlist also has (flop outputs, ``write_now``, the core reset). Revision C adds
15 cells: the clear term in an AND5, an AND4, two AND3, an AND2, a NOR2 and five inverters, an inverter of VALID,
and two AO32 with an inverter that form the address flops' load select and VALID's next state. They replace the ECO
top's AND2, inverter and AOI21 of the log. All 42 address multiplexers (an OA33 and an inverter each) stay, with the
new select.

In the ECO top's routed netlist, 40 of the 42 multiplexers (39 OA33 and one AO32) read the select from its root,
``AND2x2 _29613_`` of ``event_ue`` and the core reset, through buffers, and two read ``event_ue`` directly. A
metal change therefore moves the select at that root and also rewires those two pins.

A search of the same routed netlist, by exhaustive simulation of every net whose inputs lie among the 14 inputs of
the clear term, found four products of them already present: ``write_now``, ``a3 & !a10 & !a11``, ``!a10 & !a11``
and ``a4 & !a5`` (``aN`` is bit N of the AXI4-Lite write address). A count of the logic cells whose outputs drive
nothing found none, so the routed top of revision ECO holds no spare cell. Both were one-off scripts in the build
folder, not kept.

Why cones.py copies so much
---------------------------

cones.py searches for a cut only where the new netlist adds registers. Change c adds none, so it follows each
changed endpoint back on its own and, where its checks still find a difference, patches the endpoint at its own
input. In metal-1 it also found 16 endpoints of change b differing between the ECO top's synthesized and routed
netlists, ``u_scheduler.fill_lost`` and bit 0 of each bank timer, and patched those too:

.. code-block:: text

   cones: patch step 1: 0 patch points, 0 gates to copy, 58 endpoints still differ
   cones: patch step 2: 30 patch points, 127 gates to copy, 520 endpoints still differ
   cones: 623 endpoints patched at their own inputs, 33 cuts dropped; 707 patch points, 1368 gates to copy
   cones: 724 patch points, 811 pins rewired, 1385 gates to copy, 55 inverters, 581 cut nets, in 181 s

The two netlists read the same 66 register outputs at ``fill_lost[0][0]``, and its next state differed in 9 of
4,096 random register states, bit 0 of bank 0's timer in 3. The ECO top's sign-off passed its equivalence check, so
these states were not examined further. The patch of metal-2, without the routed netlist, still copies each address
multiplexer whose endpoint it patched at its own input.

Bench of revision ECO on revision C
-----------------------------------

Without a bench patch of revision C, ``build/metal`` holds the bench of revision ECO, whose model logs the last line.
The ``ecc`` run fails on every read of the error log after its first uncorrectable line, and on nothing else:

.. code-block:: text

   BENCH ERROR cycle 1948: write errors, ERR_ADDR_LO: register 058 reads d4e5d2cd, expected a403afcc
   BENCH ERROR cycle 1958: write errors, ERR_ADDR_HI: register 05c reads 800000b0, expected 80000370
   [9121000] %Fatal: llc_slice_tb.sv:275: Assertion failed in llc_slice_tb.finish_bench: BENCH FAIL: 25 errors

The slice keeps the first line (0x0b0_d4e5d2cd) with VALID set through all 25 reads, as revision C must, since the
bench never clears VALID. The other eleven runs pass, ``registers`` among them, which writes all ones to ERR_ADDR_HI
at a point where VALID is clear.

Not done
--------

* No bench checks revision C's rules: the clearing write, a clear and a new line on one edge, the write's phase of
  ``clk_axi``, and the resets. They wait for the bench patch of revision C.
* The synthesized netlist of revision C was not proved equal to its RTL, and no layout of revision C exists, so no
  check of sign-off but ``lock``, ``design``, ``bench`` and ``size`` has run on it.
* The spare-cell count of the cone (about 15) is an estimate from the synthesized gates, not a mapping.

SRAM access power in the sign-off of release 1.3, run rel13
============================================================

Each SRAM macro charges its access energy to the clock pin. In the kit's
Liberty, ``A_CLK`` has one ``internal_power`` group for each state of
``A_MEN``, ``A_WEN`` and ``A_REN``, priced per rising edge. The bank wrapper
drives ``A_MEN`` as ``rd_en || write_now``, ``A_WEN`` as ``write_now`` and
``A_REN`` as ``rd_en``, and never a read and a write together. Every clock is
therefore a read, a write or an idle cycle. The sign-off's power check takes
the duty of a ``when`` state as the product of the pins' duties, as if they
were independent. A bank read with duty d then counts as d x 1 x d, close to
d squared instead of d. The state ``!A_MEN & !A_WEN & A_REN``, which never
occurs, gets d(1 - d).

Bank 0's 512x32 macro in run rel13's base sign-off shows the size of it
(``activity/activity.tcl`` and ``power/instances.tsv``)::

    set "::so::activity(gen_bank\[0\].u_bank.u_low.u_macro.A_CLK)" {2.41486e+08 0.499994}
    set "::so::activity(gen_bank\[0\].u_bank.u_low.u_macro.A_MEN)" {5.34373e+07 0.224741}
    set "::so::activity(gen_bank\[0\].u_bank.u_low.u_macro.A_REN)" {5.34373e+07 0.224741}
    set "::so::activity(gen_bank\[0\].u_bank.u_low.u_macro.A_WEN)" {0 0}
    gen_bank[0].u_bank.u_low.u_macro  RM_IHPSG13_1P_512x32_c2_bm_bist  0.00023071  3.0796e-06  1.9802e-07  0.00023400

The tool weights the read state at 0.0505 and the phantom state at 0.1742,
which is 1.875 pJ per clock. The macro is read in 22.47% of the clocks, which
is 8.093 pJ per clock, so its clock-pin power is 4.3 times too low.

Energies read
-------------

The Liberty is the sign-off's own copy, ``power/macro0.lib`` (512x32) and
``power/macro1.lib`` (512x16), the same in all four folders. Both equal the
kit's ``RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib`` and
``RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib`` except for the
``timing_type`` of the ``A_DOUT`` arcs. The energy unit is 1 pF x (1 V)^2 =
1 pJ. The fall power is 0 in every state, so the energy of a clock is the
rise power.

==============  ============================  ==========  ==========
state           ``when`` of ``A_CLK``         512x32 pJ   512x16 pJ
==============  ============================  ==========  ==========
read            ``A_MEN & !A_WEN & A_REN``    36.0099     19.5664
write           ``A_MEN & A_WEN & !A_REN``    42.3165     23.4667
idle            ``!A_MEN & !A_WEN & !A_REN``  0           0
never occurs    ``!A_MEN & !A_WEN & A_REN``   0.3230      0.3077
never occurs    ``!A_MEN & A_WEN & !A_REN``   0.5389      0.5315
never occurs    ``!A_MEN & A_WEN & A_REN``    1.2182      0.7640
never occurs    ``A_MEN & A_WEN & A_REN``     47.6101     25.7036
never occurs    ``A_MEN & !A_WEN & !A_REN``   0           0
==============  ============================  ==========  ==========

These are typical-corner figures (1.20 V, 25 C), and so is everything
computed from them below. They are estimates.

Method
------

The window is ``workload_start_ns`` to ``workload_end_ns`` from the
``FIGURE`` lines of ``activity/run.log``, which are the ``so_from_ns`` and
``so_to_ns`` of ``run.log.cmd``. That is 24,216.6 to 215,843.0 ns for the
base and its fixed revision, or 23,139.1 clocks at 8.2815 ns, and 23,408.0
to 208,503.0 ns for both 125 MHz revisions, or 23,136.9 clocks at 8.0 ns.
For each macro we took:

- reads as the ``A_REN`` duty times the window's clocks, and writes as the
  ``A_WEN`` duty times the clocks, with the other clocks idle;
- access power as reads x read energy plus writes x write energy plus idle
  clocks x idle energy, over the window time;
- the rest of the internal power as the tool has it, which is
  ``internal_w`` less the tool's own ``A_CLK`` figure. We rebuilt that
  figure from the same eight groups, the ``A_CLK`` transition rate and the
  independent duties. The rest covers the address, data, mask and enable
  pins and is 0.027 mW for the ten macros of the base;
- ``switching_w`` and ``leakage_w`` from ``instances.tsv``.

The corrected total is the sign-off's ``power_mw`` less the reported power
of the ten macros plus their computed power.

``A_WEN`` has duty 0 on every macro in all four windows, and so has
``knot_valid``. The released window holds no refill, so no write energy
enters these figures.

Results
-------

==================  ==============  =====  ===============  ===============  ==========  ===============
configuration       sign-off total  goal   macros reported  macros computed  difference  corrected total
==================  ==============  =====  ===============  ===============  ==========  ===============
``demura``          70.734          73.0   1.193            5.328            +4.135      74.869
``demura_eco``      73.201          75.6   1.235            5.515            +4.280      77.481
``demura_fix``      70.735          73.0   1.193            5.328            +4.135      74.869
``demura_eco_fix``  73.201          75.6   1.235            5.515            +4.280      77.481
==================  ==============  =====  ===============  ===============  ==========  ===============

All figures are in mW. The fixed revisions have the same macro rows and
macro activity as the revisions that they were made from. Per macro, for the
base and the 125 MHz revision:

=====================  ========  ===========  ===========  ===========  ===========
macro                  reads     base         base         125 MHz      125 MHz
                       (base)    reported mW  computed mW  reported mW  computed mW
=====================  ========  ===========  ===========  ===========  ===========
bank 0, ``u_low``      5,200.3   0.2340       0.9848       0.2423       1.0195
bank 0, ``u_high``     5,200.3   0.1300       0.5352       0.1346       0.5540
bank 1, ``u_low``      5,206.3   0.2345       0.9860       0.2428       1.0207
bank 1, ``u_high``     5,206.3   0.1304       0.5359       0.1350       0.5548
bank 2, ``u_low``      5,206.3   0.2346       0.9861       0.2429       1.0208
bank 2, ``u_high``     5,206.3   0.1304       0.5359       0.1350       0.5548
bank 3, ``u_low``      2,606.2   0.0629       0.4936       0.0651       0.5110
bank 3, ``u_high``     2,606.2   0.0359       0.2683       0.0371       0.2777
bank 4, ``u_low``      6.0       0.0002       0.0013       0.0002       0.0014
bank 4, ``u_high``     6.0       0.0001       0.0007       0.0001       0.0007
=====================  ========  ===========  ===========  ===========  ===========

The 125 MHz revisions read 5,200.0, 5,206.0, 5,206.0, 2,606.0 and 6.0 times
per macro in banks 0 to 4.

The released power figures count the SRAMs at about a fifth of their
access energy. Counted from the accesses, every revision is about 1.9 mW over
its power goal (74.87 against 73.0 mW, 77.48 against 75.6 mW), although run
rel13 passed the goals. From release 1.4 on, ``scripts/macro_power.py``
computes the macro power of every sign-off from the testbench's access
counts and holds the corrected total to the goal. A miss stands in
``signoff/pending`` under ``macro_power_NAME``.

Not checked
-----------

- The counts come from the duties, because the testbench of run rel13 prints
  no access counts. ``A_REN`` is a full-cycle enable, so duty times clocks
  misses at most one access at each end of the window.
- The other pins' ``when`` states name ``A_MEN`` alone, so the tool's duty
  for them is right, but the correlation of their toggles with the enable is
  not modelled. They stay as the tool has them.
- The base windows run at 8.282 ns in simulation (``SIGNOFF clock clk
  8.282000`` in the run log), 0.006% off the configured period. This was
  ignored.
- Only the typical Liberty was read, and no write energy entered.

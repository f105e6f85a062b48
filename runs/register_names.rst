=====================================================
Register names and the RTL comparison (variant names)
=====================================================

The sign-off command's ``rtl`` check compares the final netlist with the RTL
register by register. Run on the global-route database of run 12 (``signoff
run --only function,logic -D layout=5_1_grt``), it failed while ``equiv``,
``gatesim``, ``bench``, ``coverage`` and ``mutants`` passed::

    FAIL  rtl          5 of 6 items passed, 1531 s
            fail registers: 599 of 13365 registers' next states differ from the RTL:
              u_ib_bwd.above1_select[0], u_ib_bwd.above2_select[0], u_ib_fwd.above1_select[0], ...
            note: 170 registers of the RTL have no partner: u_ingress.flush_row[0], u_ingress.row_bank[0], ...
            note: 66 registers of the final netlist have no partner: u_ib_bwd.above1_select[0][0], ...

Its list of points held 591 unmatched registers, 236 registers found in one
design only, 8 that differ (``above1_select[0]`` and ``above2_select[0]`` of
each line buffer) and 4 undecided.

The front end turns every variable with an unpacked dimension into a memory,
568 of them in this design, and the memory mapping later names their flops
after the memory and a merged word. The line buffer's ``above1_select``, two
words of 8 bits in the RTL, became one register ``above1_select[0]`` of 16 bits
in the netlist, so the check paired the RTL's first word with a register of
another shape and found the second without a partner.

Variant ``names`` synthesized the same RTL (77aab9b) with the front end's
``--no-implicit-memories``, which leaves such variables as plain registers,
and the check was run on its synthesized database alone::

    PASS  rtl          7 of 7 items passed, 574 s
            note: not a full proof: 1 of 43040 compare points rest on 20000 random cycles (u_median.threshold_s3[19])

==========================  ==================  ==================
                            run 12 (main)       variant names
==========================  ==================  ==================
memories after the front    568                 0
cells at synthesis          76,407              75,931
registers at synthesis      13,455              13,455
``rtl`` check               fail, 599 differ    pass, 7 of 7
==========================  ==================  ==================

The setting changes the netlist, so it joins the flow with the next full
pass from synthesis. Run 12's final database keeps the old names, and its
``rtl`` item stands open in ``signoff/pending`` until then. Variant
``names`` was not placed.

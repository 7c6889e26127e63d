Settings after a core reset
===========================

The first tile after a core reset must run on the register file's settings
as they stand when the reset ends. Before commit e5fe8f1 it could run on an
older group. The core asked for the settings from inside its reset, so the
register file loaded its holding register and raised the request while
``rst_n`` was still low. A write made later in the reset only marked the
group dirty behind that pending transfer. Once the reset ended the core
captured the pending transfer, left WAIT_SETTINGS on it, and the newer group
arrived about 18 ns later, after the first tile had chosen its settings.
The same happens at boot when ``hresetn`` is released first and the
register file's own transfer of its reset values is still pending when the
writes come.

The fix
-------

The core now drops every transfer that it captures in its first seven
``clk`` cycles after a core reset (``SETTLE_CYCLES`` in
rtl/rop_settings_cdc.sv) and keeps its request for the settings high, so
the register file sends its group again once the handshake is free. The
last transfer that the register file started before the reset ended raises
the core's synchronised request within three ``clk`` edges, whatever the
two clock periods, and is captured on the fourth, so it falls inside the
window. Every transfer captured after the window was loaded after the
reset ended. The cost is one more handshake round trip, about 20 ns, before
``ex_ready`` and ``su_ready`` rise after a core reset.

The Murphi model of the handshake follows the change (model-2,
doc/protocol_models.rst). Its new check, that the group the core takes
after a core reset was loaded after that reset, fails on the model as it was
before the window and passes with it, and a seeded fault that accepts while
settling is caught.

Bench
-----

``test=reset_settings`` (model/generate.py, commit edb1e1e) holds both
cases as directed sequences checked against the reference model:

- ten boots: both resets low, ``hresetn`` released, 4 to 12 ``hclk``
  cycles later CLEAR written and the 4x set 0, 0, 256, 0 staged and
  committed, ``rst_n`` released 50 to 150 cycles later, then an all-4x tile
  whose one quad (0, 0) covers sample 2 of each pixel in white, with its
  bank writes checked;
- eight core resets alone: CLEAR written and settled, ``rst_n`` low, CLEAR
  written again 20 cycles later, ``rst_n`` held 100 to 107 cycles more,
  then a setup packet and an empty tile offered at once. The eight lengths
  step the release through the phases of ``hclk``. The first tile races
  the handshake. A sweep of 200 lengths and ``hclk`` alignments, run once
  on the old RTL from a scratch copy of the generator, failed in 52 of
  them, in pairs of lengths about eight cycles apart.

Verilator 5.046, built as the sign-off command builds the bench, at a
0.943 ns ``clk``:

==============================  ==========================  ===========================================
Run                             RTL                         Result
==============================  ==========================  ===========================================
reset_settings                  commit 278d639 (before)     BENCH FAIL at boot 4: pixel (0, 0) expected
                                                            ffffffff, seen 40404040; bank 0 word 0 slot 0
                                                            expected 5eed0004, stored 00000000
reset_settings, core resets     commit 278d639 (before)     BENCH FAIL at the second core reset: pixel
only                                                        (0, 0) expected 2468ace0, seen eeeeeeee
reset_settings                  commit e5fe8f1 (after)      BENCH PASS, 1,152 output beats and 98 AHB
                                                            transfers checked, 6,678 cycles
the other nine runs             commit e5fe8f1 (after)      BENCH PASS each
==============================  ==========================  ===========================================

The second row ran a copy of the generator with the boots left out, so
that the core resets alone show their own failure. ``make test`` on commit
3fb7f0f (function-21) then passed lock, design, bench (all ten runs),
coverage (100% of lines and branches) and mutants (27 of 30, and 19 of 20
in control).

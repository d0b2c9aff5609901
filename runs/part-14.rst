part-14: the clock-gate hook reads FF
=====================================

The layout of part-13, whose final stage was run again with the hook
before the final report now reading each clock gate's branch at FF as well
as SS (``flow/scripts/final_report_pre.tcl``). The hook reads the fast
corner's late arrivals from its scene's arrival report, since with both
corners loaded a pin's arrival property is the worse of the two, and it
undoes a step that would leave a branch more than the clock check's 10 ps
from the free clock at FF. It made the same choice as in part-13, and the
FF figure it reads equals the clock check's::

    Clock gate u_cfg.u_tone_gate.u_icg: 160 registers +11.4 ps from the free clock at slow, +9.2 ps at fast
      1 cells to LVT, from u_cfg.u_tone_gate.u_icg: +2.7 ps at slow, +6.4 ps at fast

The same hook, run alone on part-14's database with the FF limit set to
2 ps, undid that swap::

      1 cells to LVT, from u_cfg.u_tone_gate.u_icg: +2.7 ps at slow but +6.4 ps at fast, undone

Sign-off of part-14 (``signoff run signoff/ssbtx_part.toml --record``)
passed every check with part-13's figures: setup +13.1 ps at SS, hold
+13.5 ps at FF, utilization 48.4%. Power at TT moved from 24.8 to 24.4 mW
and the IR drop stayed at 0.37%, because the bench that gives the activity has
the new AXI reset runs. The partition's RTL did not change.

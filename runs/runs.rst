Runs
====

Setup slack is at slow_1p08V_125C with ideal clocks, 5% derates and 0.3 ns of uncertainty, on placed
wire estimates, with scan flip-flops and clock gates in. Hold before the clock tree is not meaningful and
is left out. Area is standard-cell area without the SRAMs or partitions. No run has been routed yet, so
overflow and DRC columns are empty.

=====================  ========  ===========  ========  ========  ========  ===  ========  ============
Run                    Level     Stage        WNS (ns)  TNS (ns)  Overflow  DRC  Cells     Area (um2)
=====================  ========  ===========  ========  ========  ========  ===  ========  ============
placement_1            sre_port  placed       +1.529    0.000                    22,540    519,849
placement_1            sre_top   placed       -0.609    -11.124                  72,929    1,884,193
placement_2            sre_port  placed       +1.318    0.000                    22,716    520,288
placement_2            sre_top   placed       +0.467    0.000                    73,531    1,891,156
placement_3            sre_port  placed       +0.699    0.000                    22,509    517,810
placement_3            sre_top   placed       -0.026    -0.026                   72,965    1,886,903
placement_4            sre_port  placed       +0.839    0.000                    19,061    426,282
placement_4            sre_top   placed       -0.290    -0.290                   49,980    1,218,273
=====================  ========  ===========  ========  ========  ========  ===  ========  ============

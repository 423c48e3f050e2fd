=====================================
Run 01: first synthesis and TONES
=====================================

1. Purpose
==========

The channel was synthesized at full size at several values of TONES to
set the sizing parameter nearest the estimates of the requirements:
about 28,000 cells a channel, 20,000 at the top of its own and 132,000
in all. The run used the project's synthesis script, the slow-corner
Liberty, the technology LEF and the functional constraints, with
registers kept as written. Counts include the small number of
synthesis buffers (about 1,000 a channel) and the macros.

2. Results
==========

The channel counts by TONES are listed below. Slack is the synthesis
estimate on ideal clocks before any repair.

=====  ======  =========  ===========  ===========
TONES  Cells   Registers  Area (um2)   Slack (ns)
=====  ======  =========  ===========  ===========
3      25,359  3,032      506,500      -1.17
4      29,982  3,667      575,195      -1.53
5      34,875  4,302      646,265      -1.33
6      39,681  4,898      715,554      n/a
=====  ======  =========  ===========  ===========

The TONES = 6 row comes from an earlier synthesis of the same RTL with
the unit authors' command line, not the project's script. The top, with
the channel as a black box, gave 20,035 cells (5,067 registers,
990,826 um2 with its four SRAMs) at TONES = 4, and 23,748 at TONES = 6,
of which the statistics were 17,638.

3. Decision
===========

TONES is set to 4. A channel then has about 30,000 cells, against
25,400 at three tones, and the whole design about 140,000 cells against
the estimate of 132,000 (120,000 at three tones). Six tones would give
about 183,000 cells. The difference from the plan's six comes from the
per-tone cost, about 4,800 cells (two sine tables, two 12x12 mixers,
four 40-bit sums and two 40-bit compares), where the plan assumed
about 3,500.

4. Not checked
==============

The slack figures are synthesis estimates and were not used for the
decision. Placement figures follow in later records.

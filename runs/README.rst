================
Erodium-RDO runs
================

Each row is one run of the flow or of sign-off that decided something,
with the record that explains it. Slack is at the slow corner for setup
and the worst corner for hold. Flow rows use the flow's own parasitics,
which are estimates before routing and, after it, the nominal extraction
up to run 05 and the extraction of each corner from run 06 on. Sign-off
rows use the command's corner extraction. Overflow is the number of
global-routing tracks over their adjusted capacity, all of which had
free tracks nearby. Area is the standard-cell area. The two rows of
01_sizing add the SRAMs to it (148,467 um2 in a channel and 600,412 um2
at the top), so the channel's area does not drop from synthesis to
placement as the table might suggest. The trial builds of run 06 were
not signed off and are compared in its record by their hold buffers.
From run 09 neither level repairs hold before the ECO, so hold at global
route is negative by design. The 10_band rows are trials of the
derivative's top band on copies of its layout (specification, section
11.3), in the order of its table; the second stopped at global route.
Levels channel6 and top6 are the derivative's. The derivative top's
flow times its paths to and from the channels against constraints of
its own, so its slack before sign-off reads lower than sign-off's.
The first 11_releases row is the trial channel of releases 1.2 and 2.1
with its released pins, before the request logic was rewritten; its
area is that of run 11. The other 11_releases rows are run 11, and the
12_release rows run 12, which also passed the project's checks. Runs 11
and 12 share one record. Run 13 was repeated at commit 657ca01 with
figures equal to its rows (its record, section 7). Run 14 added the rows
of the four changed levels of releases 1.4 and 2.3 (LEVEL_rev1) to
runs/signoff.csv and left the base levels' rows as they were. Run 15 added
the rows of release 3.0's levels (erodium150_channel and erodium150_top,
chan150 and top150 below), whose placement and route rows are those
of the flow at the released commit, and left every other row as it was.
Run 16 laid out the levels of metal revision 1 whole (releases 1.5 and
2.4, chan_r1, top_r1, chan6_r1 and top6_r1 below) and release 3.1 at
the grade's levels, and replaced those levels' rows of runs/signoff.csv.
Its routed rows are the flow's slack after the ECO round, and the base
levels' rows stayed as they were.

============  ========  ============  ========  ========  =========  ========  =====  ==========
Record        Level     Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)
============  ========  ============  ========  ========  =========  ========  =====  ==========
01_sizing     channel   synthesis     -1.53     -52.7     n/a        n/a       n/a    575,195
01_sizing     top       synthesis     -0.16     n/a       n/a        n/a       n/a    990,826
02_channel    channel   placement     +1.011    0         n/a        n/a       n/a    501,685
02_channel    channel   clock tree    +1.126    0         +0.056     n/a       n/a    n/a
02_channel    channel   global route  +1.180    0         +0.085     35        n/a    n/a
02_channel    channel   routed        +1.193    0         +0.089     n/a       0      526,983
02_channel    channel   sign-off 3    +0.973    0         +0.051     n/a       0      526,983
03_top        top       placement     +0.185    0         n/a        n/a       n/a    512,189
03_top        top       global route  +0.282    0         +0.054     4         n/a    n/a
03_top        top       routed        +0.182    0         +0.050     n/a       0      553,000
03_top        top       sign-off 3    -0.062    -0.062    n/a        n/a       n/a    n/a
03_top        top       ECO           +0.268    0         +0.095     n/a       0      n/a
04_skew       top       clock tree    +0.448    0         +0.080     n/a       n/a    n/a
04_skew       top       routed        +0.508    0         +0.026     n/a       0      n/a
04_skew       top       ECO           +0.492    0         +0.119     n/a       0      542,707
05_signoff    channel   sign-off      +0.973    0         +0.051     n/a       0      526,983
05_signoff    top       sign-off      +0.255    0         +0.099     n/a       0      542,707
07_closure    channel   placement     +0.518    0         n/a        n/a       n/a    500,789
07_closure    channel   global route  +0.300    0         +0.066     50        n/a    520,116
07_closure    channel   sign-off      +0.179    0         +0.085     n/a       0      521,076
07_closure    top       placement     +0.105    0         n/a        n/a       n/a    510,512
07_closure    top       global route  +0.689    0         -0.420     2         n/a    528,404
07_closure    top       sign-off      +0.616    0         +0.074     n/a       0      531,574
09_release    channel   placement     +0.518    0         n/a        n/a       n/a    500,789
09_release    channel   global route  +0.379    0         -1.572     38        n/a    516,594
09_release    channel   sign-off      +0.311    0         +0.041     n/a       0      518,458
09_release    top       placement     +0.093    0         n/a        n/a       n/a    501,970
09_release    top       global route  +0.519    0         -0.555     6         n/a    519,884
09_release    top       sign-off      +0.559    0         +0.028     n/a       0      521,551
10_band       top6      global route  -1.122    -5.444    n/a        23,825    n/a    684,862
10_band       top6      global route  n/a       n/a       n/a        9,818     n/a    n/a
10_band       top6      global route  -0.345    -1.314    n/a        12,185    n/a    664,395
10_band       top6      global route  -0.539    -1.568    n/a        444       n/a    665,010
10_band       top6      global route  -0.282    -0.774    n/a        577       n/a    660,128
10_release    channel6  placement     +0.095    0         n/a        n/a       n/a    668,601
10_release    channel6  global route  +0.021    0         n/a        45        n/a    687,690
10_release    channel6  sign-off      +0.095    0         +0.045     n/a       0      688,862
10_release    top6      placement     -0.051    -0.193    n/a        n/a       n/a    638,674
10_release    top6      global route  -0.539    -5.864    n/a        351       n/a    679,716
10_release    top6      sign-off      +0.155    0         +0.026     n/a       0      681,191
11_releases   channel6  sign-off      -0.057    -0.057    +0.040     n/a       0      689,125
11_releases   channel   sign-off      +0.410    0         +0.053     n/a       0      513,697
11_releases   top       sign-off      +0.654    0         +0.039     n/a       0      525,165
11_releases   channel6  sign-off      +0.109    0         +0.027     n/a       0      689,125
11_releases   top6      sign-off      +0.258    0         +0.022     n/a       0      676,769
12_release    channel   sign-off      +0.410    0         +0.053     n/a       0      513,697
12_release    top       sign-off      +0.645    0         +0.029     n/a       0      525,926
12_release    channel6  sign-off      +0.109    0         +0.027     n/a       0      689,125
12_release    top6      sign-off      +0.272    0         +0.037     n/a       0      672,398
13_release    channel   sign-off      +0.109    0         +0.033     n/a       0      523,351
13_release    top       sign-off      +0.547    0         +0.046     n/a       0      526,599
13_release    channel6  sign-off      +0.045    0         +0.043     n/a       0      697,864
13_release    top6      sign-off      +0.189    0         +0.031     n/a       0      672,284
15_release    chan150   placement     +0.310    0         n/a        n/a       n/a    510,919
15_release    chan150   routed        +0.156    0         +0.039     n/a       0      525,038
15_release    chan150   sign-off      +0.204    0         +0.024     n/a       0      525,038
15_release    top150    placement     +0.150    0         n/a        n/a       n/a    529,035
15_release    top150    routed        +0.385    0         +0.034     n/a       0      557,828
15_release    top150    sign-off      +0.321    0         +0.031     n/a       0      557,828
16_releases   chan150   routed        +0.015    0         +0.041     n/a       0      529,346
16_releases   chan150   sign-off      +0.034    0         +0.019     n/a       0      529,346
16_releases   top150    routed        +0.248    0         +0.031     n/a       0      561,526
16_releases   top150    sign-off      +0.157    0         +0.033     n/a       0      561,526
16_releases   chan_r1   routed        +0.260    0         +0.042     n/a       0      523,315
16_releases   chan_r1   sign-off      +0.303    0         +0.034     n/a       0      523,315
16_releases   top_r1    routed        +0.419    0         +0.041     n/a       0      528,727
16_releases   top_r1    sign-off      +0.447    0         +0.029     n/a       0      528,727
16_releases   chan6_r1  routed        +0.025    0         +0.041     n/a       0      707,144
16_releases   chan6_r1  sign-off      +0.076    0         +0.031     n/a       0      707,144
16_releases   top6_r1   routed        +0.078    0         +0.040     n/a       0      680,859
16_releases   top6_r1   sign-off      +0.186    0         +0.040     n/a       0      680,859
============  ========  ============  ========  ========  =========  ========  =====  ==========

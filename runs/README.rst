================
Erodium-RDO runs
================

Each row is one run of the flow or of sign-off that decided something.
Its record is the file named in the first column.

=======================  ========  ============  ========  ========  =========  ========  =====  ==========
Record                   Level     Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)
=======================  ========  ============  ========  ========  =========  ========  =====  ==========
01_sizing                channel   synthesis     -1.53     -52.7     n/a        n/a       n/a    575,195
01_sizing                top       synthesis     -0.16     n/a       n/a        n/a       n/a    990,826
=======================  ========  ============  ========  ========  =========  ========  =====  ==========

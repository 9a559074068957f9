Top: scan enable multicycle
===========================

Run ``top-scan-multicycle``, top level, placement and global route.

Cause
-----

In the first placed top the scan enable was free and timed at 1 GHz like
every other input. Its tree spans the die, from the south pin to every scan
flop and clock gate of the top and of all four banks, and it set the worst
setup slack:

.. code-block:: text

   slow max worst slack -462.1 ps, total negative slack -303169.5 ps
   Startpoint: scan_en (input port clocked by clk)

Sign-off holds the enable by case analysis (0 in func, 1 in shift), and the
flow leaves it free only so that shift paths get hold repair. The enable
changes only between shift and capture, and shift runs at 10 ns.

Fix
---

Both levels' constraints now give the paths from ``scan_en`` a setup
multicycle of 10 and a hold multicycle of 9 against ``clk``, in the flow
only (``SIGNOFF_MODE`` unset). Sign-off's func mode now sets ``scan_en`` to
0 by case analysis, as shift sets it to 1.

With the multicycle alone the worst path moved to the enable's paths into
the register-port flops, which are crossings into ``reg_clk`` and fell under
the 1 ns crossing bound (-174.3 ps at placement). The top's flow constraints
bound them by one shift period (``set_max_delay 10000``) instead; this went
into the next run.

Results
-------

=====================  ============  ============  ==============
Figure                 Before        Multicycle    Next run
=====================  ============  ============  ==============
Setup WNS, placement   -462.1 ps     -174.3 ps     +90.5 ps
Setup TNS, placement   -303169.5 ps  -12353.5 ps   0
Setup WNS, global      -347.1 ps     -26.1 ps      +49.4 ps
Hold WNS, fast         -10.3 ps      -9.8 ps       -10.0 ps
=====================  ============  ============  ==============

The bank RTL changed between the first run and this one (write-through
fill), so cell counts differ slightly. Hold is not repaired before the clock
tree, so its figures are for reference only.

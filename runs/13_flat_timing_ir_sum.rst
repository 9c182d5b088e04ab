============================================
13: Flat timing and the drop of both levels
============================================

Both final layouts (slice of run 11, top of run 12) were timed flat, with
the four slices as their own netlists and parasitics under the top, and their
static drops were added rail by rail. The parasitics came from the sign-off
command's extraction of each final layout (``--only parasitics``).

The flat run was ``make flat-timing`` with the slice and top outputs of those
extractions. Every mode passes at both corners, and the flat slacks agree
with the top's own timing on the slice views to within 2 ps, except the
functional setup at the slow corner, where the worst flat path lies inside a
slice (+0.642 ns, the slice's own figure). The lines of the run were:

.. code-block:: text

   Mode       View     Corner     Setup  Setup TNS      Hold   Hold TNS
   func_on    flat     slow      0.642      0.000     0.214      0.000
   func_on    flat     fast      3.107      0.000     0.097      0.000
   func_off   flat     slow      0.816      0.000     0.258      0.000
   func_off   flat     fast      3.102      0.000     0.103      0.000
   scan_shift flat     slow     18.028      0.000     0.213      0.000
   scan_shift flat     fast     19.130      0.000     0.097      0.000
   func_on    abstract slow      0.816      0.000     0.258      0.000
   func_on    abstract fast      3.103      0.000     0.103      0.000
   FLAT TIMING PASS

An earlier flat run, on the outputs of the first whole sign-off of the top,
had shown the scan-shift hold miss of the crossings into core registers
(-1.603 ns). The clock-latency ECO of run 12 cleared it, and the run above
confirms it flat.

The drop sum (``scripts/irsum.py``) took the slice's IR check on its final
layout, fed where the top's comb joins it, and the top's on its final layout
with each slice counted at 65 mW. The limit is 1.6 % at the workload's own
power, which is 2 % at 1.25 times the peak workload.

=========  ========  ========  ========  ========
Rail       Slice %   Top %     Sum %     Result
=========  ========  ========  ========  ========
VDD_AON    0.000     0.411     0.411     pass
VDD_CAP    0.028     0.741     0.768     pass
VSS        0.038     0.869     0.908     pass
=========  ========  ========  ========  ========

The top's figures rest on the planned 65 mW a slice, because the slice's
timing views carry no power. The slice's own run measured 61.58 mW over the
workload's capture window, so the planned figure is the larger. Not run: a
drop sum from one whole sign-off run of each level on these layouts.

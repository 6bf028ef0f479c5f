Run 41: convergence over seeds
==============================

The Convergence section of the specification stated one error table for the
synthetic two-state stream and called it a four-standard-deviation bound,
from one well a k. We ran the same stream on many wells with independent
streams through the reference model (tb/eme_model_pkg.sv, whose results the
RTL matches), to see the mean error and the scatter between wells.

``tests/model/run.sh seeds`` runs k = 4, 6 and 8 and the absence case on 80
wells each (seeds from splitmix64), four jobs in parallel, 1 min 33 s
including the build. ``tests/model/run.sh seeds +first=80`` runs a second set
of 80 wells in 56 s. The plain check (``tests/model/run.sh``, ``make model``)
passed in 6.2 s and still rejects the stream with channel 0 three counts off
(seven mean failures).

The old table did not hold. At k = 8, 14 of 80 wells lay outside the old
0.01 on the baseline weight. The stated bounds are now the mean error plus
four standard deviations over the wells, rounded up and taken from the
larger of the two sets, by k and state. The check holds one well's averages
to them, and a snapshot to them plus four times its expected scatter.

::

   seeds, k = 8: 80 wells, averages over the last 40000 of 50000 samples
      state  field |     mean       sd  largest mean+4sd   stated  out
   baseline      w |  -0.0048   0.0054  -0.0183   0.0265   0.0300    0
        dye     m0 |  -0.0824   0.2599  -0.5956   1.1221   1.2000    0
        dye      c |  -0.7143   3.9470   9.6157  16.5022  18.0000    0
   k = 8 baseline: means -0.136 (0.009) counts, floor predicts -0.125
   k = 8 dye: weight -0.0031 (0.0005), fixed point predicts -0.0031
   misclassified 0 of 3200000

====  ===================  =================  ===================
k     weight (old / new)   means (old / new)  variances (old / new)
====  ===================  =================  ===================
4     0.01 / 0.014         0.5 / 0.66         6% / 8.2%
6     0.01 / 0.014         0.5 / 0.71         6% / 7.8%
8     0.01 / 0.030         0.5 / 1.2          6% / 14%
====  ===================  =================  ===================

The cross-term bound went from 10 to 15, 14 and 18 counts squared for the
dye. The rounding's bias was measured too. The means settle about 2^(k - 11)
counts low (-0.136 and -0.139 for the baseline at k = 8, against -0.125 from
the floored bits), and the weight settles at 255/256 of the mean
responsibility, 254/256 at k = 8 (-0.0048 and -0.0031 measured, -0.0047 and
-0.0031 predicted).

After the dye's absence, its weight recovers with a time constant of 256
samples of the well. Averaged over wells, it is within 0.05 of its average
before the absence from 513 samples of the well (487 in the second set).
At 656 it lies 0.034 below that average with a standard deviation of 0.044,
so the bound on any seed is 0.21. The old single-seed check had compared a
record that was not yet written back in about 40% of seeds and passed by
chance. It now takes the record after the first absent sample and checks
the weight after 656 samples against 0.21. A copy of the check with that
bound set to 0.02 failed, as it must.

Weaknesses: 80 wells are few for a four-sigma bound (the second set's figure
was up to 24% above the first's, hence the larger of the two and the
rounding up). The dye's mean bias lies about two standard errors from the
floor's prediction, so the specification gives the measured range. The
wells of one set run one after another on the same dither generators rather
than interleaved. The snapshot rule's expected scatter lies up to 3% below
the measured standard deviation for a few fields at k = 4. On the check's own
seed the dye's v0 averages 302 against 400 in the 5,000-sample window after
the absence; it passes that window's bound, and its cause was not looked
into.

CI time
=======

CI runs ``make ci`` on a clean checkout with an empty build folder. The
requirements give it about 30 minutes. The CI service took 2,218 s (37 min)
at ``258f0dd`` and 2,919 s (48.7 min) at ``6a510d5``, and ``.ci/run`` took
49 min 7 s on a developer's machine at ``ead7f21``. Every figure below is
from a machine of 15 cores and 47 GB.

Measurement
-----------

``scripts/ci_measure.sh COMMIT CLONE_DIR OUT_DIR`` clones the commit,
runs ``make ci`` in the clean environment of ``.ci/run`` with
``scripts/timed_shell.sh`` as make's shell, and samples the machine's
memory and busy cores every 5 s. The timing shell logs every recipe line
with its wall time, its largest process and the line that started its
make. ``python3 scripts/ci_steps.py OUT_DIR`` prints the tables below from
that log. The first measurement was run by hand with the same timing shell
and a sampler of memory alone, before ``ci_measure.sh`` existed, so it has
no figure for busy cores.

Before: one step after the other
--------------------------------

``make ci`` at ``6a510d5`` ran each release's function checks, layout and
project checks in turn, 1.0, then 1.1, then 1.2. It passed in 42 min 48 s
(08:30 to 09:13). Memory in use on the machine peaked at 11.0 GB. The
tables are ``scripts/ci_steps.py``'s output, trimmed to the steps of 20 s
or more. The stamps are the hash lists of the flow's stages, which each
make compares again.

.. list-table::
   :header-rows: 1

   * - Steps
     - Sum of step times (min)
     - First start (min)
     - Last end (min)
   * - 1.0 function checks
     - 3.4
     - 0.0
     - 3.4
   * - 1.0 layout
     - 3.7
     - 3.4
     - 9.2
   * - 1.0 project checks
     - 2.6
     - 4.8
     - 10.0
   * - 1.1 function checks
     - 7.2
     - 10.1
     - 17.2
   * - 1.1 layout
     - 5.9
     - 10.1
     - 25.9
   * - 1.1 project checks
     - 3.3
     - 20.6
     - 26.8
   * - 1.2 function checks
     - 8.7
     - 26.8
     - 35.5
   * - 1.2 layout
     - 1.7
     - 26.8
     - 42.4
   * - 1.2 project checks
     - 5.3
     - 35.9
     - 42.8
   * - stamps and file steps
     - 0.9
     - 3.4
     - 42.4

.. list-table::
   :header-rows: 1

   * - Step
     - Release
     - Start (min)
     - Time (min)
     - Largest process (GB)
   * - sign-off function checks (lock, design, bench, coverage, mutants)
     - 1.0
     - 0.0
     - 3.4
     - 0.9
   * - placement stage
     - 1.0
     - 3.8
     - 0.9
     - 1.1
   * - early sign-off on the placed DEF
     - 1.0
     - 4.9
     - 1.9
     - 0.9
   * - clock tree stage
     - 1.0
     - 6.8
     - 0.4
     - 1.3
   * - routing stage
     - 1.0
     - 7.2
     - 1.4
     - 2.1
   * - timing ECO stage
     - 1.0
     - 8.6
     - 0.5
     - 2.0
   * - equivalence
     - 1.0
     - 9.6
     - 0.4
     - 1.7
   * - sign-off function checks
     - 1.1
     - 10.1
     - 7.2
     - 1.2
   * - synthesis
     - 1.1
     - 17.2
     - 0.4
     - 0.9
   * - placement stage in 1.0's frame
     - 1.1
     - 17.8
     - 2.7
     - 1.3
   * - early sign-off on the placed DEF
     - 1.1
     - 20.6
     - 2.4
     - 0.9
   * - clock tree stage
     - 1.1
     - 23.1
     - 0.5
     - 1.7
   * - routing stage
     - 1.1
     - 23.6
     - 1.6
     - 2.5
   * - timing ECO stage
     - 1.1
     - 25.2
     - 0.6
     - 2.4
   * - equivalence
     - 1.1
     - 26.2
     - 0.6
     - 2.0
   * - sign-off function checks
     - 1.2
     - 26.8
     - 8.7
     - 1.2
   * - synthesis
     - 1.2
     - 35.5
     - 0.4
     - 0.9
   * - release 1.2 stage on 1.1's final database
     - 1.2
     - 36.5
     - 1.2
     - 2.7
   * - early sign-off on the final DEF
     - 1.2
     - 37.9
     - 4.0
     - 1.8
   * - equivalence
     - 1.2
     - 42.4
     - 0.4
     - 1.0

The layouts of the three releases take 11.3 min together, and nothing
else in CI is on their path: the function checks read only the sources
(19.3 min together), and each project check reads one finished database.
The sign-off command's function checks of a release run bench, coverage
and mutants side by side, so they are the longest steps, and the mutants
of 1.1 and 1.2 take most of their time.

22 CI with the 5-beam derivative
================================

CI gained the derivative's steps (review item D3): its sources, the lock,
design, bench, mutants and coverage checks of both 5-beam levels, the
model's tests, the MAC 2 and nine-cycle probes, the early sign-off of both
levels on their synthesized netlists (the top's with the partition's views
from its floorplan), the proofs of both netlists, and the spare check's
failing case on the partition's first placement; and the view check's
failing cases on the 4-beam partition. Each run below is ``make ci`` from a
clean clone with an empty build folder and an empty HOME, on the 15-core
machine with nothing else running.

=========  ========  ===========  ================================================
Commit     Steps     Time         Note
=========  ========  ===========  ================================================
fab8c73    45 of 45  14 min 54 s  release 1.4 (run 19)
bcf5e31    59 of 59  34 min 7 s   steps in line
96e3f84    60 of 60  16 min 20 s  bench runs beside the other steps
=========  ========  ===========  ================================================

In the first run, two things took the time:

- The spare check's failing case on the 5-beam partition took 316 s. Its
  copy of the DEF looked for the first routed signal net with a search that
  could run past a net's end; on the partition's first placement no signal
  net is routed yet, and the search scanned on into the special nets. The
  search now stays inside one net of the NETS section (3.7 s).
- The nine sign-off bench runs, with mutants at four levels, took 565 s in
  line with everything else. They read only the patched sources, so CI now
  makes every source tree first and runs them beside the other steps,
  longest first, and adds their results to the count at the end.

The bench runs then end in about 9.5 minutes, inside the 16 minutes of the
other steps. On the main line the derivative's own steps take 117 s (probes
73 s, syntheses, early runs and proofs 37 s, the partition's first placement
and the spare check 7 s) and the view check's failing cases 111 s; on the
bench line its two bench runs take 213 s.

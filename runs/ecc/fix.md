# pardalote on the ECC datapath

The start, its baseline and its noise band were committed and frozen before
the tool's first pass on this block (start and baseline records). The
tool reads only blocks/ecc.toml: target 5.2 mV on both nets, the unedited
round's band of 0.17 ps of WNS and no TNS as each view's allowance, a
selection budget of 80 batches, and the typical corner for the limits. Each
pass ran from a clean clone of the commit named, beside other full-size
runs on the 15-core machine, and its result was judged in full in a fresh
process (`make ecc-fix`, run `ecc-fix`). Drop and current come from
checks/drop.py and checks/current.py, timing from checks/timing.py against
the start with the band.

## Attempt 1: rip-ups on

Commit 910ef71, `make ecc-fix`, with `reroute = true` as on the memory
controller.

The start's drop lies in the feed. The tool's adjoint split the worst VDD
cell's 14.16 mV into 11.61 mV of feed (core ring and the straps leaving
it), 1.60 of rail, 0.87 of stack and 0.07 of mesh, and VSS likewise (11.45
of 12.92 mV in the feed). The block has two core supply pads a net, on
opposite sides, so most current crosses half the ring. The selection laid
feed lanes and feed straps and reached 5.52 and 5.40 mV in its solver after
its 80 batches (1,280 s).

Three things then took it apart:

```
rules pass 1: 26 candidates removed, reworking their hot spots
timing round 1: outside the noise bands at func/slow/setup WNS 0.841491 -> 0.841070 ns, past its allowance of 0.170 ps
timing round 2: outside the noise bands at func/fast/setup WNS 3.809661 -> 3.809474 ns, past its allowance of 0.170 ps
timing round 4: outside the noise bands at func/slow/setup WNS 0.841491 -> 0.841028 ns, past its allowance of 0.170 ps
timing round 4: removed 248 candidates
```

- The final rules pass removed 26 candidates for spacing to added shapes of
  their own net, the fault seen on the memory controller, which cost 0.30
  mV on VDD in the solver (5.52 to 5.82 mV).
- Every route of the 121, 55, 53 and 53 ripped nets moved a setup WNS by
  0.19 to 0.46 ps, more than the band, although each removed the candidates
  named. The band is as small as the noise that one route brings, so no
  route could stay.
- After the third timing round every rip-up goes, and with them the
  candidates whose vias land on them: 248 of the 284 left. The pass had also
  reached its hard stop in wall time, so nothing was reworked.

| Figure | Start | Attempt 1 |
|---|---|---|
| worst drop VDD, VSS, judged (mV) | 14.12, 12.90 | 13.48 (−4.5%), 11.23 (−12.9%) |
| worst current, share of the limit | 46%, 35% | 49%, 36% |
| setup WNS slow, fast (ns) | 0.8415, 3.8097 | 0.8415, 3.8097 |
| hold WNS slow, fast (ns) | 0.2903, 0.0846 | 0.2903, 0.0846 |
| candidates, shapes | | 36, 97 |
| pass time without the route, route | | 27.7 min, 20.9 min |
| verdict | PASS | every check but record passes |

Bar 1 is missed by far, bars 2, 3 and 4 are met. The claims were fixed so
that a claimed shape beside a candidate's own-net via pad is caught before
the rules pass (tracks document, "Claims"), and rip-ups were turned off for
this block.

## Attempt 2: claims that see their own net's via pads, no rip-ups

Commit 21e1006, the same configuration with `reroute = false`, and the
claims changed so that a candidate is refused when a claimed piece would
end within spacing of its via pads (tracks document, "Claims").

The first selection reached 5.43 and 5.53 mV in the solver after 80
batches (825 s), and the rules pass now removed nothing. The timing check
then found a setup WNS below the band in every round, first at the fast
corner and then at the slow one, always on the paths from the register bus
input `reg_valid` into the HCORR counter:

```
timing round 1: outside the noise bands at func/fast/setup WNS 3.809661 -> 3.809452 ns, past its allowance of 0.170 ps
timing round 3: outside the noise bands at func/slow/setup WNS 0.841491 -> 0.841026 ns, past its allowance of 0.170 ps
timing round 4: outside the noise bands at func/slow/setup WNS 0.841491 -> 0.841048 ns, past its allowance of 0.170 ps
timing round 4: removed 250 candidates
```

The estimate had admitted each strap with at most half the band on those
endpoints, and the check measured 0.21 to 0.47 ps. Each rework put metal
back beside the same paths, and after the third round the removal took 250
of the 296 candidates. The pass ended open after 24.1 minutes with 46
candidates, 13.28 and 11.24 mV in the solver.

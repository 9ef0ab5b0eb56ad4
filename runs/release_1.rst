Release 1.0 build
=================

We ran ``make signoff SIGNOFF_THREADS=10`` on a fresh clone of commit
0b8dbb5 with an empty ``build/`` (run ``release-1``). The flow ran at
twelve threads, the Makefile's default from that commit on. The run
rebuilt the partition and the top to GDS, wrote the hand-off views, ran
the sign-off command at both levels and then the project's own checks. It
took 3 h 59 min and ended with make's failure status, because flat timing
fails in every mode. Everything below comes from that run unless a later
run is named.

Commit 0b8dbb5 itself made ``make top-final`` follow ``make top-route``.
Until then a clean build would have run the flow's own finish, which routes
without the hold steps.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - what the log says
   * - partition, synthesis to GDS and views
     - about 25 min
     - detailed route with 0 violations
   * - top synthesis to placement
     - 16 min
     - 
   * - top clock tree
     - 15 min
     - partition clock pins at 258.5 ps, test branch 7 buffers
   * - top global route with setup repair and retune
     - 26 min
     - divider branch +1 buffer; partition pins 291.6 ps, top registers' mean 513.5 ps
   * - hold, fast corner
     - 7 min
     - 9,785 buffers in bulk at 4,523 endpoints, then 1,583 from the resizer
   * - trim, slow corner
     - 5 min
     - 1,555 hold buffers taken out at 749 endpoints
   * - top detailed route
     - 49 min 50 s
     - 0 violations, peak 33.8 GB
   * - final report and GDS
     - 10 min
     - 
   * - views, sign-off at both levels, own checks
     - 1 h 20 min
     - 

The partition was built at one thread count this time. ``top-final-9``
rested on a partition built partly at four and partly at six threads, so
the two layouts differ from the partition up.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-signoff-4`` (``top-final-9``)
     - ``top-signoff-5`` (``release-1``)
   * - partition sign-off
     - SIGNOFF PASS (``part-signoff-3``)
     - SIGNOFF PASS, setup +27.5 ps, hold +8.6 ps (``part-signoff-4``)
   * - top verdict
     - SIGNOFF OPEN, 26 pass
     - SIGNOFF OPEN, 27 pass; slack, clocks and electrical open
   * - setup at SS, func
     - -106.0 ps, 246 endpoints
     - -90.1 ps, 199 endpoints
   * - hold at FF, func and bist
     - -79.0 ps, 171 endpoints
     - -70.5 ps, 192 endpoints
   * - hold at FF, shift and capture
     - -41.0 ps, 161 endpoints
     - -25.9 ps, 210 endpoints
   * - hold at SS, func
     - -28.7 ps
     - -9.9 ps, 16 endpoints
   * - data slew over 320 ps at SS
     - 58 pins, worst 586.1 ps
     - 110 pins, worst 596.1 ps
   * - clock pin slew over 60 ps at TT
     - 25 pins, worst 141.4 ps
     - 7 pins, worst 83.0 ps
   * - port-register skew (41.7 ps)
     - func passes, capture 51.8 ps at TT
     - func 42.3 ps at SS, capture 74.7 ps at FF
   * - flat latest core sink (595 ps)
     - 563.0 ps
     - 536.0 ps
   * - flat core skew (100 ps), func at SS
     - 130.9 ps
     - 100.0 ps
   * - flat core skew, shift and capture at SS
     - 146.6 ps
     - 127.6 ps
   * - IR drop, VDD and VSS (1.8%)
     - 1.28%, 1.58%
     - 1.28%, 1.58%
   * - power, workload
     - 133.7 mW
     - 133.8 mW
   * - DRC, LVS, routing, gatesim
     - pass
     - pass
   * - scan
     - 32 chains of 741 or 742, shift passes
     - 32 chains of 741 or 742 (0.13%), shift passes through every chain of both levels
   * - die area goal (137,800 um2)
     - passes
     - 137,764 um2, passes

The floorplan checks passed at both levels.

Where the setup misses went
---------------------------

In ``top-final-9`` nearly all setup misses were registers of query A's
heap. Here 139 of the 199 are query-store registers behind the NoC port
inputs ``qry_tvalid`` and ``qry_tlast``, 41 are in query A's heap (worst
-45.0 ps), 11 in query B's and 7 are partition scan inputs. The worst path
in ``top-signoff-5``::

    0.4580    0.9247 ^ input external delay
    0.0150    0.9397 ^ qry_tvalid (in)
    0.0421    0.9817 ^ hold23824/Y (BUFx2_ASAP7_75t_R)
    0.0481    1.0298 ^ hold23820/Y (BUFx2_ASAP7_75t_R)
    0.0280    1.0578 ^ input1089/Y (BUFx2_ASAP7_75t_SL)
    0.0338    1.0915 ^ u_qry/hold23821/Y (BUFx2_ASAP7_75t_R)
    0.0768    1.1683 ^ u_qry/_3113_/Y (AND3x1_ASAP7_75t_R)
    ...
             -0.090061  slack (VIOLATED)

The hold step put three buffers, about 124 ps at SS, on the port's net,
ahead of its fanout to the query-store registers. The trim step takes out
only a hold buffer with a single load in front of a failing endpoint, so it
left these. The hold repair must not buffer a port net that fans out to
setup-critical registers. That is the next change to the hold step, and it
was not tried here.

Hold at FF in func is still led by scan inputs behind lockup latches
(-70.5 ps at five SI pins in ``u_expand`` and ``u_dir``). The other 187
endpoints are within -20 ps, 139 of them the channel port registers.

Later runs on the same databases
--------------------------------

* ``part-signoff-5`` and ``top-signoff-6``: the sign-off command again with
  ``--record``, which writes ``runs/signoff.csv``. The command does not
  take ``--record`` with ``--release``, and ``make signoff`` at 0b8dbb5 did
  not record. ``make signoff`` now records in its own runs. Both gave the
  figures of ``part-signoff-4`` and ``top-signoff-5`` again.
* ``part-release-4``: ``signoff run --release`` on the partition after the
  record gives SIGNOFF PASS. A release run before the record also passed.
* ``top-release-1``: ``signoff run --release`` on the top after the record
  gives::

      SIGNOFF FAIL ivf_engine (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

  The release bars take no open item, so the three pending checks fail
  there. The record check passes.
* ``model-check-4``: the timing model writer of commit aeb6f76, run on the
  release databases with ``make model-check``. It fails at every corner
  with 14, 12 and 5 arcs beyond 10 ps at SS, TT and FF (worst +21.3 ps on
  the hold of ``csr_wdata[24]``), against 11, 5 and 1 on ``top-final-9``.

Not run
-------

* The routed ECO (``make top-eco``), which is not part of ``make signoff``.
* Any change to the flow between 0b8dbb5 and the release note.

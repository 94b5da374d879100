r27: release 1.0's function checks with the shared bench
=========================================================

The bench that both releases share gained the ``responses`` and
``pool_empty`` tests and the expected-response function after release 1.0
was signed off (``e34b633``). Its checks were run again on release 1.0,
with release 1.0's configuration, in the working build whose final DEF is
``r22``'s (sha256 ``718c62c2...``). They ran beside the release 1.1 runs at
one or two jobs. The first attempts were stopped by the memory guard while
the whole runs were at their peak, so the checks were run in two parts
once the whole runs had settled:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 28 s
  PASS  coverage     3 of 3 items passed, 580 s
  PASS  gatesim      24 of 24 items passed, 1351 s
  PASS  bench        16 of 16 items passed, 576 s
  PASS  mutants      2 of 2 items passed, 2272 s
          all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
          control: 75 % (at least 70), 15 of 20 caught

.. list-table::
   :header-rows: 1

   * - figure
     - ``r22``
     - ``r27``
   * - mutants caught, all / control
     - 26 of 30 / 15 of 20
     - 27 of 30 / 15 of 20
   * - PASID table state-read mutant (4)
     - survives
     - caught by ``+test=rebind+pool_empty``

Not run: release 1.0's whole sign-off with the shared bench. The layout
checks do not read the bench, and the layout is ``r22``'s byte for byte.

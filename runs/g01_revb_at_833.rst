g01: rev B's released layout at 833 ps
======================================

Run g01 times rev B's final layout of release 1.0 (run b02, final DEF MD5
``68af2364...``) under the 1.2 GHz grade's constraints, with no change to
the layout. Sign-off's timing checks ran on the grade's configuration with
the layout folder pointed at rev B's build::

    signoff run signoff/mynah_ntx_revb_1200.toml --only slack -D layout=build/revb --out build/signoff/g01

The grade's period is 833 ps, so a register-to-register path loses 76 ps
and a port path 31 to 38 ps of its inside share, because the port budgets
are shares of the period. Rev B's repair had stopped at the first slack
that met at 909 ps, so every path within 76 ps of its limit fails here.

Failing paths at SS
-------------------

89 endpoints fail, worst -44.1 ps, total -1,345 ps. Hold is unchanged
(+15.2 ps at FF), since the input and output delays for hold are zero.

.. list-table::
   :header-rows: 1
   :widths: 38 10 10 42

   * - Class
     - Worst (ps)
     - Endpoints
     - Cause
   * - CRC, flit register to output sideband
     - -44.1
     - 32
     - 17 gates after the flip-flop: the 288-input step, the undo matrix
       and the 4:1 select
   * - Core pins to the port's candidate register
     - -37.7
     - 4
     - bank decode and two selects behind 200 ps of hold delay on the pin's
       net, which the input register's hold needs
   * - Bank arbiter to itself
     - -35.3
     - 14
     - synthesized at 909 ps with the search below each request as a chain
       of 12 OA21 gates
   * - CRC, flit register to partial register
     - -33.4
     - 23
     - as the sideband
   * - Configuration message counter
     - -22.1
     - 2
     - a 32-bit increment synthesized as a ripple chain of 23 OR gates
   * - Bank grant to the port's candidate register
     - -19.9
     - 11
     - the retry path ends in two hold buffers at the candidate's inputs,
       which the pin paths into that register need
   * - Port tail pointer to the candidate register
     - -13.1
     - 1
     - as the grant path
   * - Bank arbiter to grant register
     - -7.6
     - 2
     - as the arbiter loop

Diagnosis and what followed
---------------------------

Two classes are set by the RTL and are changed in the grade's patches
(``eco/revb1200``): the CRC step, whose undo matrices and select come after
the full 256-bit step, and the pin path into the candidate register, whose
hold delay lands on paths that are also setup critical. The arbiter and
counter chains are the choice of a synthesis run aimed at 909 ps. They are
left to synthesis at 833 ps, which is run g02.

No whole sign-off was run on this layout. The run's logs are in
``build/signoff/g01``.

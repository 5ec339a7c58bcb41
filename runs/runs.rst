Runs
====

Each row is one run of the flow. Slack is setup slack at SS with ideal clocks
and 35 ps of uncertainty; hold, overflow and DRC wait for the clock tree and
routing.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-1
     - synthesis
     - -0.101
     - -16.3
     - not run
     - not run
     - not run
     - 7,343
     - synth-1.rst
   * - place-1
     - detailed placement, scratch global route
     - -0.521
     - -393.2
     - not run
     - 0
     - not run
     - 8,652
     - place-1.rst
   * - place-2
     - detailed placement, scratch global route
     - +0.009
     - 0
     - not run
     - 0
     - not run
     - 8,663
     - place-2.rst
   * - place-3
     - detailed placement
     - +0.005
     - 0
     - not run
     - not run
     - not run
     - 8,590
     - place-3.rst

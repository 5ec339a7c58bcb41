grt-1 to grt-3: global routing and its repair
=============================================

Both start from the database of cts-1, with setup and hold repair at SS and
FF on global-route parasitics (flow/l2p/grt.tcl). Congestion is low: after
grt-2 the busiest layers are M2 and M3 at about a third of their capacity,
with no overflow on any layer.

grt-1
-----

The first global route read the worst setup slack at -699 ps before repair,
against -56 ps on placement estimates after the tree:

::

    worst slack max -698.61
    tns max -242865.78

A scratch route of the same database showed where it went. Nets of the select
channel under the map cache, such as the stage-1 operand steering, run 100 um
along the channel several times over, and the router had left them on M2 and
M3. One such net took 509 ps:

::

     6   76.65  232.19   75.80 1752.82 ^ place6177/Y (BUFx3_ASAP7_75t_L)
    13   16.79   90.44  509.52 2262.33 ^ place6176/Y (BUFx4f_ASAP7_75t_SL)

A second scratch route with ``-resistance_aware`` read -69 ps and -2.7 ns of
TNS, so grt-1 was stopped during its repair, and the flag went into both of
the stage's global routes.

grt-2
-----

With ``-resistance_aware`` and the pin access of the stage:

::

    before repair   worst slack max -64.21   tns max -1024.24   worst slack min -14.40
    after repair    worst slack max -51.67   tns max -147.81    worst slack min -2.19

The repair added 3 buffers for setup, resized 158 cells and placed 147 hold
buffers. What is left are the clock gates' enables of run cts-1 and two
response data bits:

::

    u_pipe.u_s2_gate.u_icg/ENA                  1349.59 1401.27  -51.67 (VIOLATED)
    u_response.u_port_gate.u_icg/ENA            1351.55 1402.24  -50.68 (VIOLATED)
    u_response.u_queue.u_storage_gate.u_icg/ENA 1330.50 1362.89  -32.39 (VIOLATED)
    rsp_data[10]$_DFF_P_/D                      1474.42 1482.56   -8.14 (VIOLATED)

Useful skew on the gates was considered and left out. Delaying a gate's clock
pin delays its flops as well: the response port gate clocks the output
registers of ``rsp_*``, which must stay near the mean arrival, and the flops
under the stage-2 gate launch paths that have only 49 ps to spare.

grt-3
-----

The same stage on the cloned tree of run cts-3:

::

    before repair   worst slack max -50.40   tns max -2520.50   worst slack min -13.69
    after repair    worst slack max -10.79   tns max -19.18     worst slack min 10.08 (hold margin 10 ps)

    u_pipe.u_s2_gate.u_icg_2/ENA                  1339.65 1350.44  -10.79 (VIOLATED)
    u_pipe.u_s2_gate.u_icg_1/ENA                  1342.67 1349.06   -6.39 (VIOLATED)
    u_merge.gen_bank[3].u_buffer_gate.u_icg/ENA   1340.92 1342.07   -1.15 (VIOLATED)
    u_pipe.u_s2_gate.u_icg/ENA                    1361.04 1361.88   -0.85 (VIOLATED)

The repair resized 109 cells, added 2 buffers for setup and 39 hold buffers,
and every hold check now has its 10 ps margin. No layer overflows; M2 and M3
are the busiest at 32% and 28% of their capacity. The stage-2 gate's enable
is the stage-1 decision itself, so what is left there needs that enable a
cycle earlier rather than more repair.


grt-4
-----

The same stage on the tree of run cts-4, whose scan chains follow the tree's
leaves:

::

    before repair   worst slack max -18.37   tns max -396.03   worst slack min 0.88
    after repair    worst slack max -0.34    tns max -0.34     worst slack min 9.60 (hold margin 10 ps)

    u_pipe.u_s2_gate.u_icg/ENA                    1362.26 1362.60   -0.34 (VIOLATED)
    u_merge.u_record0.u_macro/addr_in[0]          1486.43 1484.15    2.28 (MET)
    u_match.waiting_count[5]$_SDFF_PP0_/D         1471.17 1468.41    2.76 (MET)

The repair resized 71 cells and added 4 buffers for setup and 41 hold
buffers, against 39 in grt-3. Global routing took 13 minutes and no layer
overflows; M2 and M3 are the busiest at 33% and 30%. The one setup miss left
is the stage-2 gate's enable again, by a third of a picosecond.

Placement, LAGS 40, run 1
=========================

The first placement of the full design ended at -1.79 ns on ``core_clk``
and -1.85 ns on the lane clocks. Every failing path started at ``scan_en``::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: g_lane[0].u_rx.next_address[1]$_SDFFE_PP0P_
        13   16.9   78.6   58.3  260.2 v input14083/Y (BUFx2_ASAP7_75t_L)
        25   32.7   36.5   66.9  327.1 v load_slew1607/Y (BUFx16f_ASAP7_75t_R)
        ...  (41 buffers)
                        2492.1   data arrival time
                       -1846.0   slack (VIOLATED)

The flow read the constraints without a mode, so ``scan_en`` and
``test_mode`` were timed as ordinary inputs. ``repair_design`` then drove
the 18,800 scan-enable pins through a chain of 41 buffers, and the
timing-driven placer pulled cells along it.

Fix: in the flow's own reading of the SDC, both pins get a false path with
a written reason, since each sign-off mode holds them constant by case
analysis (``func`` at 0, ``shift`` at 1). Run 2 followed.

Timing correlation with sign-off
================================

On the third route the flow's own timing after the threshold-swap ECO read
+3.0 ps of setup slack at SS, and sign-off read -4.5 ps on the same database,
both on input-port paths (tl_tx_valid[3] into u_tx_stamper.dropping_q). The
database of this comparison is the third route rebuilt from a clean build
directory at a9c54c5 (its figures equal the third route's to 0.1 ps), with
sign-off's own parasitics from ``signoff run --only parasitics,slack,...``.

Cause
-----

The port budgets count from the register nearest the mean clock arrival,
which the SDC picks with ``at_mean_arrival`` while it is read. The flow read
the SDC straight after the database, before any parasitics, so the clock
tree had no wire load and another register was picked as the reference.
Sign-off reads the SDC after its extraction. Every post-route session now
reads the SPEF, then the SDC, then the SPEF again (``read_constraints_on_spef``
in flow/common.tcl), so that the SDC's loads count as well.

Result
------

flow/correlate.tcl times the final database at one corner a session, as
sign-off does. With the SPEF read first, the flow's extraction and sign-off's
give the same worst paths to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS / TNS at SS (ps)
     - hold WNS / TNS at FF (ps)
   * - sign-off (slack group)
     - -4.45 / -8.13
     - -3.43 / -15.13
   * - flow/correlate.tcl, sign-off's SPEF
     - -4.4 / -8.1
     - -3.4 / -15.1
   * - flow/correlate.tcl, the flow's own SPEF
     - -4.4 / -8.1
     - -3.4 / -15.1
   * - ECO session, both corners loaded, SPEF first
     - -3.8 / -6.9
     - -3.4 / -15.1
   * - ECO session, both corners loaded, SDC first (before)
     - +3.0 / 0 (after the swaps; -29.4 before them)
     - -3.4 / -15.1

The worst setup path is the same in both, with the same reference register
(tl_rx_data[380]_reg/CLK) and data arrival (1,132.0 ps)::

   445.0  768.1 v input external delay
   43.1   815.3 v input13384/Y (BUFx2_ASAP7_75t_SL)    5 loads, 25.4 fF, 111.7 ps slew
   61.8   913.3 v _76279_/Y (OR4x1_ASAP7_75t_SL)
   56.0   969.3 v _76280_/Y (AND2x2_ASAP7_75t_SL)      7 loads, 23.4 fF
   ...
          1132.0 ^ u_tx_stamper.dropping_q/D

The session with both corners loaded still reads setup 0.6 ps better than
sign-off's one-corner session. It is within the 1 ps asked of an estimate, and
the ECO keeps a 3 ps setup margin over it.

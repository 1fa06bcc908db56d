Carrier R3 to R4: hold buffer in the grant loop
===============================================

After the clock tree, hold repair put an ``HB4xp67`` (115 ps) on the ``word_grant`` input net, and every path of the
grant loop inside the partition slowed by that much. WNS fell from +50.6 ps at placement to +9.3 ps.

``word_grant`` comes from the top through a port budget whose minimum is held by the top's own flops and wire, so
the hold buffer bought nothing that the top would not already give. The flow now keeps hold buffers off the nets in
the setting ``hold_guarded_ports``, which holds ``word_grant``. The grant paths then used 248 of their 350 ps and WNS
returned to +42.9 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Hold at FF (ps)
     - Grant path inside (ps)
   * - R3
     - +9.3
     - +5.0
     - not reported
   * - R4
     - +42.9
     - +5.0
     - 248

Open: with a global-route estimate the FF hold was -6 ps, to be repaired after routing.

Static drop at the zone table
=============================

The first whole sign-off (``first_full_pass``) read a static drop of 8.07% on
VDD and 8.44% on VSS against the 2.5% limit, with each SRAM at its Liberty
power plus the specification's 2 mW (about 5 mW an SRAM at TT)::

    fail drop/VDD: 8.073 % (at most 2.5), 56.5 mV at u_delay_gen.u_zone_ram.u_sram (84.595, 152.64)
    fail drop/VSS: 8.4406 % (at most 2.5), 59.1 mV at u_delay_gen.u_zone_ram.u_sram (84.595, 152.256)

Every other SRAM dropped under 2%. The zone table is 6 um tall at the north
edge and draws as much as a 42 um bank from eight M4 rails. The current files
of the analysis showed it fed by a single M6 pair and one M7 strap, which
reached the nearest M8 strap 11 um further south. Two layouts followed, each
timed by the flow and judged by sign-off's power and ir checks on its own
database.

``grid_pitch`` (layout ``pnr_b``, commit ``16c6a17``) halved the pitch of M7, M8
and M9 to 10.8 um. The other SRAMs fell under 0.9%, but the zone table still
dropped 3.12% on VDD and 3.95% on VSS. The remaining path had 48 vias from M4
to M5 over the macro, 6 from M5 to M6 and one from M6 to M7.

``zone_grid`` (layout ``pnr_c``, commit ``c893d74``) gave the zone table a
macro grid of its own, with M5 straps at 1.35 um, M6 at 1.536 um and M7 at
2.7 um, connected down to M4 and up to M8, and moved the M8 offset so that
one pair crosses the macro. The drop fell to 0.84% (5.9 mV).

========== =============== =============== =============== ===============
Layout     VDD drop        VSS drop        setup SS (flow) hold FF (flow)
========== =============== =============== =============== ===============
first      8.07%           8.44%           +24.7 ps        +5.2 ps
pnr_b      3.12%           3.95%           +24.2 ps        +9.2 ps
pnr_c      0.84% (worst)                   +24.5 ps        +9.3 ps
========== =============== =============== =============== ===============

The SRAMs' power is an estimate: the kit's views are typical only and the
macros have no drawn layout.

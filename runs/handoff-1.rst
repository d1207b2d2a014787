Hand-off views of the engine levels
===================================

Run handoff-1: the hand-off stage (``flow/stages/handoff.tcl``, the rules of ``mk/views.mk``)
on the final databases of engine-route-7 (``lre_engine``) and eco-engine-6
(``lre_engine_eco``), one OpenROAD session for each corner and each mode. The stage commands
were run directly on those databases, without make, so that make did not rebuild the
engine from its sources; the files are those that ``make views`` writes into
``build/views/LEVEL``. The top levels' views wait for a final top layout.

.. list-table::
   :header-rows: 1

   * - File (each level)
     - Corner or mode
     - How it was made
   * - ``lre_engine.gds``, ``lre_engine.v``
     -
     - copies of the level's final GDS and netlist
   * - ``lre_engine.lef``
     -
     - the views stage's abstract of the final layout (M1 to M5 blocked but the pin band)
   * - ``lre_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - SS, TT, FF
     - ``write_timing_model`` with that corner's Liberty alone loaded, after the corner's
       parasitics, from the constraints without port drivers or derates
   * - ``lre_engine_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - SS, TT, FF
     - ``extract_parasitics`` with the level's rules: the kit's for ``lre_engine``, the kit
       update's (M2 to M5 capacitance +12%) for ``lre_engine_eco``; the kit has one set of
       rules, so the three files of a level hold the same values
   * - ``lre_engine_func.sdc``, ``lre_engine_shift.sdc``
     - func, shift
     - ``write_sdc`` of the mode's constraints read at SS

Every session ended without an error. The corners' models differ as they should: the
clock-to-output of ``evt_valid`` into the smallest load is 545.9 ps at SS, 404.0 ps at TT and
322.0 ps at FF in ``lre_engine``'s models. The first net's total capacitance in the SPEF is
0.352 fF for ``lre_engine`` and 0.395 fF for ``lre_engine_eco``, the kit update's scaling.

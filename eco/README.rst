.. ===========================================================================
.. README.rst : metal-only ECO of release 1.4
.. ===========================================================================

===========================
Metal-only ECO, release 1.4
===========================

Release 1.4 shipped the base layout of release 1.3's RTL with the fix of
the early tlast transfers made in metal: a rule on the next state of
``s_axis_tready`` and the symbol register loaded on DMRS takes alone,
mapped onto spare gates. The files here are that ECO: the RTL, model,
case and document patches, the scripts that reconnect the spare cells and
route the changed nets, and the sign-off configurations of both grades
(``siaya_cot_eco.toml``, ``siaya_cot_1ghz_eco.toml`` with their design
descriptions, written by ``eco_configs.py``).

The fix is now part of the base RTL and reference model, and the block
has a new layout, so the tree no longer builds or runs the ECO. Its make
rules (``eco.mk``), configurations and scripts run at commit 67fb9e2, the
last commit whose base RTL is release 1.3's, where ``make eco`` builds the
ECO layout and ``make signoff`` signs it off. The run records eco-1,
eco-2, clean-5 and clean-6 describe those runs.

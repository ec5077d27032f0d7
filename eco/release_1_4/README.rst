Change Sets of Release 1.4
==========================

The two metal-only trial change sets below were made for the release layout of ``grebe_lzw`` with the
version field 0x03. The current layout is a new revision with the version field 0x04, so they no longer
apply, and neither the build nor CI runs them. They run at commit a0763c7, where they stand under
``eco/top/`` and the sign-off configuration under ``signoff/``: ``make eco-trials eco-trial-timing sim-id``
builds each on the release layout, proves it equal to its RTL, compares its base layers with the release
layout's and signs off its timing and its frozen layers.

.. list-table::
   :header-rows: 1

   * - Path
     - Contents
   * - ``top/trial_version_04``
     - the version field set from 0x03 to 0x04 in metal alone
   * - ``top/trial_write_seen``
     - a change of function in metal alone: ID bit 10 set once a write frame has been seen
   * - ``grebe_lzw_trial.toml``
     - sign-off configuration of a trial: the top's, with the frozen check against the release layout

.. ----------------------------------------------------------------------------
.. check_metrics.rst    The flow gate seen to fail
.. ----------------------------------------------------------------------------

==================================
Flow gate on slack and overflow
==================================

``flow/check_metrics.py`` reads each level's placement and global-route metrics
and fails on negative setup or hold slack, or on global-route overflow, that the
pending list does not name. It was run on the clean build of run C1 with the row
``flow_meq_slice_5_groute_setup_wns_ps`` taken out of the pending list, and it
failed as it should::

    FAIL meq_slice 5_groute setup_wns_ps -9.2: not in signoff/pending as flow_meq_slice_5_groute_setup_wns_ps

Run on a build folder without metrics, it failed on the missing files::

    FAIL meq_lane 4_place: [Errno 2] No such file or directory: '/tmp/badbuild/meq_lane/4_place.metrics'

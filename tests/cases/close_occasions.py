#!/usr/bin/env python3
# =============================================================================
# close_occasions.py : occasions close together, west stream hold
# =============================================================================

import casegen
from casegen import map_fields, require, summary_fields


def check_close(records):
    """Checks of occasions A to J, the first ten reports of the case."""
    summaries = [summary_fields(r) for r in records if casegen.kind(r) == 3]
    require([s["decoded"] for s in summaries[:10]] == [16, 7, 12, 8, 12, 0, 0, 0, 0, 0],
            "decoded counts %r" % [s["decoded"] for s in summaries[:10]])
    require([s["incomplete"] for s in summaries[:10]] == [0, 1, 1, 1, 0, 1, 0, 0, 0, 1], "incomplete flags")
    require([s["applied"] for s in summaries[:10]] == [1, 0, 1, 1, 1, 0, 0, 0, 0, 0],
            "B's DCI abandoned, E's applied")
    require(summaries[5]["abandoned"] == 12 and summaries[9]["abandoned"] == 12, "F and J abandoned")
    require([s["pruned"] for s in summaries[6:9]] == [12, 12, 12], "G, H and I pruned")
    i_report = [map_fields(r) for r in records
                if casegen.kind(r) == 1 and map_fields(r)["sequence"] == summaries[8]["sequence"]]
    require(i_report[0]["subband"] == 0 and i_report[0]["burst"] == 1, "J's burst edge in I's report")
    return summaries


# The stimulus was drawn under the ready rule of release 1.3 and is kept as
# it is, so only the records come from the model. early_tlast.py draws the
# same occasions under the present rule.
if __name__ == "__main__":
    records, model = casegen.write_kept(__file__)
    require(len(check_close(records)) == 10, "ten reports")

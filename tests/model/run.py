#!/usr/bin/env python3
# =============================================================================
# run.py : runs the model self-tests without pytest
# =============================================================================

import os
import sys
import unittest

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)

suite = unittest.defaultTestLoader.discover(here, pattern="test_*.py", top_level_dir=here)
result = unittest.TextTestRunner(verbosity=2).run(suite)

failed = len(result.failures) + len(result.errors)
if result.testsRun == 0:
    print("no test ran")
    sys.exit(1)
print("%d passed, %d failed" % (result.testsRun - failed - len(result.skipped), failed))
sys.exit(0 if failed == 0 else 1)

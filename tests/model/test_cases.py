# =============================================================================
# test_cases.py : committed cases match their generators
# =============================================================================

import os
import subprocess
import sys
import unittest

import context  # noqa: F401
from siaya_model import block

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases")


class CaseFilesTest(unittest.TestCase):

    def test_generators_reproduce_the_case_files(self):
        result = subprocess.run([sys.executable, os.path.join(CASES, "generate.py"), "--check"],
                                capture_output=True, text=True, timeout=600)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_stimulus_file_gives_expect_file(self):
        folder = os.path.join(CASES, "basic")
        records, model = block.expected_records(block.load_events(os.path.join(folder, "stim.hex")))
        lines = [line.strip() for line in open(os.path.join(folder, "expect.hex")) if not line.startswith("//")]
        self.assertEqual(["%020x" % record.word() for record in records], lines)


if __name__ == "__main__":
    unittest.main()

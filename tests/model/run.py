import importlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import harness  # noqa: E402

MODULES = ["test_arithmetic", "test_matching", "test_parameters", "test_framing", "test_cases", "test_gain_hold"]

failed = 0
for name in MODULES:
    print(f"{name}:")
    failed += harness.run_tests(vars(importlib.import_module(name)))
print("all model tests passed" if not failed else f"{failed} model tests failed")
sys.exit(1 if failed else 0)

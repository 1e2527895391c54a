# ============================================================================
# conftest.py -- import path and thread limits for the model tests
# ============================================================================

import os
import sys
from pathlib import Path

# Pin the numerical libraries to two threads before numpy loads
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

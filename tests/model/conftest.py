import os
import sys

import pytest

MODEL = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "model")
sys.path.insert(0, MODEL)


@pytest.fixture(scope="session")
def generated():
    import gen_cases
    return gen_cases.generate()

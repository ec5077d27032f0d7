import os

import pytest

import gen_cases
import tiff_check

NAMES = [name for name, _, _ in gen_cases.SETS]


def values(text, header):
    lines = text.splitlines()
    assert lines[0].startswith(header)
    return [int(line, 16) for line in lines[1:]]


def test_committed_cases_are_current(generated):
    # sub-folders hold hand-written inputs of other checks
    files = [name for name in os.listdir(gen_cases.CASES) if os.path.isfile(os.path.join(gen_cases.CASES, name))]
    assert sorted(files) == sorted(generated)
    for name, text in generated.items():
        with open(os.path.join(gen_cases.CASES, name)) as committed:
            assert committed.read() == text, f"{name} differs from python3 model/gen_cases.py"


@pytest.mark.parametrize("name", NAMES)
def test_case_streams_decode(generated, name):
    index = values(generated[f"{name}.idx.hex"], gen_cases.HEADER)
    inputs = bytes(values(generated[f"{name}.in.hex"], gen_cases.HEADER))
    outputs = bytes(values(generated[f"{name}.out.hex"], gen_cases.HEADER))
    count = index[0]
    assert len(index) == 1 + 4 * count

    input_end = 0
    output_end = 0
    for strip in range(count):
        input_offset, input_length, output_offset, output_length = index[1 + 4 * strip:5 + 4 * strip]
        assert (input_offset, output_offset) == (input_end, output_end)
        input_end += input_length
        output_end += output_length
        tiff_check.check(outputs[output_offset:output_end], inputs[input_offset:input_end])
    assert (input_end, output_end) == (len(inputs), len(outputs))

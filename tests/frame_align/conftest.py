# -----------------------------------------------------------------------------
# conftest.py    Marker of the runs left to make long-tests
# -----------------------------------------------------------------------------


def pytest_configure(config):
    config.addinivalue_line("markers", "long: runs of several minutes, run by make long-tests")

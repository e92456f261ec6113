def pytest_configure(config):
    config.addinivalue_line("markers", "layout: needs the final layouts of both levels in build/")

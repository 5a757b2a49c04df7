class InputError(Exception):
    """Bad or unsupported input. The message names the file and the fault."""

    def __init__(self, path, fault):
        self.path = str(path)
        self.fault = fault
        super().__init__(f"{self.path}: {fault}")

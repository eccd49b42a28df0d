# Tool commands used by the build

# atvd_channel clock tree settings: placeholder, filled by the CTS stage.
